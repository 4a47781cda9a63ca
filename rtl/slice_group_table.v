// Slice group table

module slice_group_table #(
  parameter OPEN_ROWS = 4
) (
  input                         clk,
  input                         rst_n,
  input      [4:0]              batch_max,
  input      [9:0]              age_stream,
  input      [9:0]              age_random,
  input                         drain,
  input                         i1_valid,
  input      [35:0]             i1_key,
  input                         i1_stream,
  input                         i1_indexed,
  input      [8:0]              i1_index,
  output                        place,
  output                        link,
  output reg [8:0]              link_tail,
  output     [16*OPEN_ROWS-1:0] candidate,
  input                         offer_valid,
  input      [6:0]              offer_entry,
  output reg [35:0]             offer_key,
  output reg [4:0]              offer_len,
  input                         refuse_valid,
  input      [6:0]              refuse_entry,
  input                         grant_valid,
  input      [6:0]              grant_entry,
  output reg [8:0]              grant_head,
  output reg [4:0]              grant_len,
  output                        empty
);

  localparam ENTRIES = 16 * OPEN_ROWS;
  localparam WAYS = OPEN_ROWS;

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] COLLECTING = 2'd1;
  localparam [1:0] RELEASED = 2'd2;
  localparam [1:0] OFFERED = 2'd3;

  wire [32*ENTRIES-1:0]  entry_row;
  wire [9*ENTRIES-1:0]   entry_head;
  wire [9*ENTRIES-1:0]   entry_tail;
  wire [5*ENTRIES-1:0]   entry_count;
  wire [2*ENTRIES-1:0]   entry_state;
  wire [ENTRIES-1:0]     entry_aged;
  wire [WAYS*ENTRIES-1:0] entry_older;
  wire [ENTRIES-1:0]     entry_oldest;
  wire [ENTRIES-1:0]     entry_free;
  wire [ENTRIES-1:0]     entry_offerable;
  wire [ENTRIES-1:0]     entry_granted;
  wire [ENTRIES-1:0]     entry_waiting;

  // Select the ways of the I1 bank
  wire [3:0]  i1_bank = i1_key[3:0];
  wire [31:0] i1_row = i1_key[35:4];
  wire [15:0] bank_select = 16'd1 << i1_bank;

  reg [32*WAYS-1:0] way_row;
  reg [9*WAYS-1:0]  way_tail;
  reg [5*WAYS-1:0]  way_count;
  reg [2*WAYS-1:0]  way_state;
  reg [WAYS-1:0]    way_aged;
  reg [WAYS-1:0]    way_oldest;
  integer bank;
  integer way;

  always @(*) begin
    way_row = {32*WAYS{1'b0}};
    way_tail = {9*WAYS{1'b0}};
    way_count = {5*WAYS{1'b0}};
    way_state = {2*WAYS{1'b0}};
    way_aged = {WAYS{1'b0}};
    way_oldest = {WAYS{1'b0}};
    for (bank = 0; bank < 16; bank = bank + 1) begin
      for (way = 0; way < WAYS; way = way + 1) begin
        way_row[32*way +: 32] = way_row[32*way +: 32] | ({32{bank_select[bank]}} & entry_row[32*(bank*WAYS+way) +: 32]);
        way_tail[9*way +: 9] = way_tail[9*way +: 9] | ({9{bank_select[bank]}} & entry_tail[9*(bank*WAYS+way) +: 9]);
        way_count[5*way +: 5] = way_count[5*way +: 5] | ({5{bank_select[bank]}} & entry_count[5*(bank*WAYS+way) +: 5]);
        way_state[2*way +: 2] = way_state[2*way +: 2] | ({2{bank_select[bank]}} & entry_state[2*(bank*WAYS+way) +: 2]);
        way_aged[way] = way_aged[way] | (bank_select[bank] & entry_aged[bank*WAYS+way]);
        way_oldest[way] = way_oldest[way] | (bank_select[bank] & entry_oldest[bank*WAYS+way]);
      end
    end
  end

  // Compare the request with the open groups of its bank
  // A group that is full, at its age limit or draining counts as closed
  // here and is released at the same clock edge, so a group never turns
  // released while an append to it is still in I2.
  reg [WAYS-1:0] way_open;
  reg [WAYS-1:0] way_same_row;
  reg [WAYS-1:0] way_hit;
  reg [WAYS-1:0] way_free;
  reg [5*WAYS-1:0] way_count_plus;

  always @(*) begin
    for (way = 0; way < WAYS; way = way + 1) begin
      way_open[way] = (way_state[2*way +: 2] == COLLECTING) & ~way_aged[way] & ~drain & (way_count[5*way +: 5] < batch_max);
      way_same_row[way] = way_row[32*way +: 32] == i1_row;
      way_hit[way] = way_open[way] & way_same_row[way];
      way_free[way] = way_state[2*way +: 2] == FREE;
      way_count_plus[5*way +: 5] = way_count[5*way +: 5] + 5'd1;
    end
  end

  wire            any_hit = |way_hit;
  wire            any_free = |way_free;
  wire [WAYS-1:0] first_free = way_free & (~way_free + {{(WAYS-1){1'b0}}, 1'b1});
  wire [WAYS-1:0] target = any_hit ? way_hit : first_free;

  assign place = i1_valid & i1_indexed & (any_hit | any_free);
  assign link = any_hit;

  // Release the oldest group when a new row finds every way collecting
  wire force_release = i1_valid & ~any_hit & (&way_open);

  // Carry the tail and count of the hit group
  reg [4:0] append_count;

  always @(*) begin
    link_tail = 9'd0;
    append_count = 5'd0;
    for (way = 0; way < WAYS; way = way + 1) begin
      link_tail = link_tail | ({9{way_hit[way]}} & way_tail[9*way +: 9]);
      append_count = append_count | ({5{way_hit[way]}} & way_count_plus[5*way +: 5]);
    end
  end

  // Entries
  genvar entry;
  genvar other;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
      localparam BANK = entry / WAYS;
      localparam WAY = entry % WAYS;

      reg [31:0] row;
      reg [8:0]  head;
      reg [8:0]  tail;
      reg [4:0]  count;
      reg [9:0]  age;
      reg        stream;
      reg [1:0]  state;
      reg        aged;

      wire write = place & bank_select[BANK] & target[WAY];
      wire open = write & ~any_hit;
      wire append = write & any_hit;
      wire forced = force_release & bank_select[BANK] & way_oldest[WAY];
      wire offer_hit = offer_valid & (offer_entry == entry);
      wire refuse_hit = refuse_valid & (refuse_entry == entry);
      wire grant_hit = grant_valid & (grant_entry == entry);

      wire       free = state == FREE;
      wire       collecting = state == COLLECTING;
      wire       full = count >= batch_max;
      wire       releasing = collecting & (full | aged | drain) | forced;
      wire [9:0] limit = stream ? age_stream : age_random;
      wire [9:0] age_next = (collecting & ~(&age)) ? age + 10'd1 : age;

      // Prepare a free entry for the next open
      // A free entry of the I1 bank takes the row, stream flag and index
      // whether or not the request opens it, so only the state waits for
      // the row compare.
      wire prepare = i1_valid & free & bank_select[BANK];

      always @(posedge clk) begin
        if (!rst_n) begin
          row <= 32'd0;
          head <= 9'd0;
          stream <= 1'b0;
        end else if (prepare) begin
          row <= i1_row;
          head <= i1_index;
          stream <= i1_stream;
        end
      end

      // Extend the group
      always @(posedge clk) begin
        if (!rst_n) begin
          tail <= 9'd0;
          count <= 5'd0;
        end else if (free) begin
          tail <= i1_index;
          count <= 5'd1;
        end else if (append) begin
          tail <= i1_index;
          count <= append_count;
        end
      end

      // Count the age and flag the limit
      always @(posedge clk) begin
        if (!rst_n) begin
          age <= 10'd0;
          aged <= 1'b0;
        end else begin
          age <= free ? 10'd0 : age_next;
          aged <= ~free & (age_next >= limit);
        end
      end

      // Step the group state
      always @(posedge clk) begin
        if (!rst_n) begin
          state <= FREE;
        end else begin
          case (state)
            FREE: begin
              if (open) begin
                state <= COLLECTING;
              end
            end
            COLLECTING: begin
              if (releasing) begin
                state <= RELEASED;
              end
            end
            RELEASED: begin
              if (offer_hit) begin
                state <= OFFERED;
              end
            end
            default: begin
              if (grant_hit) begin
                state <= FREE;
              end else if (refuse_hit) begin
                state <= RELEASED;
              end
            end
          endcase
        end
      end

      assign entry_row[32*entry +: 32] = row;
      assign entry_head[9*entry +: 9] = head;
      assign entry_tail[9*entry +: 9] = tail;
      assign entry_count[5*entry +: 5] = count;
      assign entry_state[2*entry +: 2] = state;
      assign entry_aged[entry] = aged;
      assign entry_free[entry] = free;
      assign entry_granted[entry] = grant_hit;

      // Keep the opening order against each later way of the bank
      // A set bit means this way opened before the other one.
      for (other = 0; other < WAYS; other = other + 1) begin : gen_order
        if (other > WAY) begin : gen_pair
          reg  opened_first;
          wire open_other = place & ~any_hit & bank_select[BANK] & target[other];

          always @(posedge clk) begin
            if (!rst_n) begin
              opened_first <= 1'b0;
            end else if (open) begin
              opened_first <= 1'b0;
            end else if (open_other) begin
              opened_first <= 1'b1;
            end
          end

          assign entry_older[WAYS*entry + other] = opened_first;
          assign entry_older[WAYS*(entry - WAY + other) + WAY] = ~opened_first;
        end else if (other == WAY) begin : gen_self
          assign entry_older[WAYS*entry + other] = 1'b1;
        end
      end

      assign entry_oldest[entry] = &entry_older[WAYS*entry +: WAYS];

      // Wait for the older groups of the same row
      // An opening group marks every way of its bank that holds a group of
      // its row. Such a group is closed and older, and the mark clears when
      // it is granted.
      wire [WAYS-1:0] row_wait;

      for (other = 0; other < WAYS; other = other + 1) begin : gen_wait
        if (other != WAY) begin : gen_way
          reg  waiting;
          wire other_granted = entry_granted[BANK*WAYS+other];

          always @(posedge clk) begin
            if (!rst_n) begin
              waiting <= 1'b0;
            end else if (open) begin
              waiting <= way_same_row[other] & ~way_free[other] & ~other_granted;
            end else if (other_granted) begin
              waiting <= 1'b0;
            end
          end

          assign row_wait[other] = waiting;
        end else begin : gen_self
          assign row_wait[other] = 1'b0;
        end
      end

      // Offer a released group once its row is clear
      // The group in the offer stage is still released and is left out.
      assign entry_waiting[entry] = |row_wait;
      assign entry_offerable[entry] = (state == RELEASED) & ~entry_waiting[entry] & ~offer_hit;
    end
  endgenerate

  assign candidate = entry_offerable;

  assign empty = &entry_free;

  // Read the offered group
  integer index;

  always @(*) begin
    offer_key = 36'd0;
    offer_len = 5'd0;
    for (bank = 0; bank < 16; bank = bank + 1) begin
      for (way = 0; way < WAYS; way = way + 1) begin
        index = bank * WAYS + way;
        if (offer_entry == index[6:0]) begin
          offer_key = offer_key | {entry_row[32*index +: 32], bank[3:0]};
          offer_len = offer_len | entry_count[5*index +: 5];
        end
      end
    end
  end

  // Read the granted group for the walk
  always @(*) begin
    grant_head = 9'd0;
    grant_len = 5'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (grant_entry == index[6:0]) begin
        grant_head = grant_head | entry_head[9*index +: 9];
        grant_len = grant_len | entry_count[5*index +: 5];
      end
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until reset has been seen
  // Gate-level runs start from random register states, so a check must not
  // judge the cycles before the slice's reset has acted.
  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam [31:0] LAST_ENTRY = ENTRIES - 1;

  reg [1:0] grant_state;
  reg [1:0] refuse_state;
  reg [1:0] offer_state;
  reg       offer_waiting;

  always @(*) begin
    grant_state = entry_state[2*grant_entry +: 2];
    refuse_state = entry_state[2*refuse_entry +: 2];
    offer_state = entry_state[2*offer_entry +: 2];
    offer_waiting = 1'b0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (offer_entry == index[6:0]) begin
        offer_waiting = entry_waiting[index];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(grant_valid && ({25'd0, grant_entry} > LAST_ENTRY || grant_state != OFFERED))) else $error("grant of group %0d, which is not offered", grant_entry);
      assert (!(refuse_valid && ({25'd0, refuse_entry} > LAST_ENTRY || refuse_state != OFFERED))) else $error("refusal of group %0d, which is not offered", refuse_entry);
      assert (!(offer_valid && offer_state != RELEASED)) else $error("offer of group %0d, which is not released", offer_entry);
      assert (!(offer_valid && offer_waiting)) else $error("offer of group %0d before an older group of its row is granted", offer_entry);
      assert (!(grant_valid && refuse_valid && grant_entry == refuse_entry)) else $error("group %0d granted and refused at once", grant_entry);
      assert ((way_hit & (way_hit - 1'b1)) == 0) else $error("request hits two groups of bank %0d", i1_bank);
    end
  end
`endif

endmodule
