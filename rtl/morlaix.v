// Morlaix-SIL top level
module morlaix (
  input  wire         clk_mp,
  input  wire         clk_reg,
  input  wire         rst_mp_n,
  input  wire         rst_reg_n,
  input  wire [7:0]   l2_valid,
  input  wire [511:0] l2_desc,
  output wire [7:0]   l2_ready,
  output wire [7:0]   ch_valid,
  output wire [511:0] ch_desc,
  input  wire [7:0]   ch_credit,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         pwr_off_req,
  input  wire         pwr_sw_good,
  output wire         pwr_off_ack,
  input  wire         scan_en,
  input  wire         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [34:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [34:0]  scan_out
);

  // Resets
  wire         rst_mp_sync_n;
  wire         rst_reg_sync_n;

  // Output registers before the reset gates
  wire [7:0]   ch_valid_register;
  wire         reg_ack_register;
  wire [31:0]  reg_rdata_register;
  wire         off_ack_register;

  // Slice outputs before the clamps
  wire [7:0]   slice_l2_ready;
  wire [7:0]   slice_bat_req;
  wire [55:0]  slice_bat_id;
  wire [287:0] slice_bat_key;
  wire [39:0]  slice_bat_len;
  wire [7:0]   slice_dsc_valid;
  wire [511:0] slice_dsc_data;
  wire [7:0]   slice_bist_done;
  wire [7:0]   slice_bist_fail;
  wire [7:0]   slice_sts_idle;
  wire [31:0]  slice_scan_out;

  // Slice outputs after the clamps
  wire [7:0]   ready_clamped;
  wire [7:0]   offer_valid;
  wire [55:0]  offer_id;
  wire [287:0] offer_key;
  wire [39:0]  offer_len;
  wire [23:0]  offer_channel;
  wire [7:0]   dsc_valid;
  wire [511:0] dsc_data;
  wire [7:0]   bist_done;
  wire [7:0]   bist_fail;
  wire [7:0]   sts_idle;

  // Matcher and crossbar
  wire [7:0]   grant;
  wire [55:0]  grant_id;
  wire [7:0]   refuse;
  wire [63:0]  window_slice;
  wire [31:0]  window_last;
  wire         matcher_idle;
  wire         crossbar_idle;
  wire         windows_idle;

  // Configuration
  wire [141:0] shadow;
  wire [141:0] target;
  wire         send_req;
  wire         send_ack;
  wire         load_req;
  wire         load_ack;
  wire         need_config;
  wire [26:0]  status;
  wire [9:0]   cfg_age_stream;
  wire [9:0]   cfg_age_random;
  wire [4:0]   cfg_batch_max;
  wire         cfg_drain;
  wire         bist_start;
  wire [107:0] masks;
  wire         credit_load;
  wire [6:0]   credit_value;

  // Power
  wire         off_request;
  wire         switch_good;
  wire [7:0]   slice_rst_n;
  wire [7:0]   clamp_n;
  wire [7:0]   clamp_open;
  wire         power_drain;
  wire         off_ack_state;
  wire         powered;
  wire         slices_in_reset;

  // Synchronize the resets
  cell_reset_sync u_reset_sync_mp (
    .clk(clk_mp),
    .rst_pin_n(rst_mp_n),
    .scan_mode(scan_mode),
    .rst_n(rst_mp_sync_n)
  );

  cell_reset_sync u_reset_sync_reg (
    .clk(clk_reg),
    .rst_pin_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_n(rst_reg_sync_n)
  );

  // Keep the clamps open in scan test
  // Each slice takes its own enable register from the power sequencer, which
  // stands beside that slice's clamps. The reset closes them one cycle after
  // it is asserted, through that register.
  assign clamp_open = clamp_n | {8{scan_mode}};

  // Drop l2_ready with the reset
  // The synchronizer asserts asynchronously, so l2_ready falls in the cycle
  // the pin falls, as ch_valid does.
  assign l2_ready = ready_clamped & {8{rst_mp_sync_n}};

  // Slice 0
  morlaix_slice u_slice0 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[0]),
    .l2_valid(l2_valid[0]),
    .l2_desc(l2_desc[63:0]),
    .l2_ready(slice_l2_ready[0]),
    .bat_req(slice_bat_req[0]),
    .bat_id(slice_bat_id[6:0]),
    .bat_key(slice_bat_key[35:0]),
    .bat_len(slice_bat_len[4:0]),
    .bat_grant(grant[0]),
    .bat_grant_id(grant_id[6:0]),
    .bat_refuse(refuse[0]),
    .dsc_valid(slice_dsc_valid[0]),
    .dsc_data(slice_dsc_data[63:0]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0]),
    .sts_idle(slice_sts_idle[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[3:0])
  );

  cell_clamp u_ready_clamp0 (
    .data(slice_l2_ready[0]),
    .enable(clamp_open[0]),
    .clamped(ready_clamped[0])
  );

  top_clamp_bank u_clamp0 (
    .enable(clamp_open[0]),
    .bat_req(slice_bat_req[0]),
    .bat_id(slice_bat_id[6:0]),
    .bat_key(slice_bat_key[35:0]),
    .bat_len(slice_bat_len[4:0]),
    .dsc_valid(slice_dsc_valid[0]),
    .dsc_data(slice_dsc_data[63:0]),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0]),
    .sts_idle(slice_sts_idle[0]),
    .scan_out(slice_scan_out[3:0]),
    .bat_req_clamped(offer_valid[0]),
    .bat_id_clamped(offer_id[6:0]),
    .bat_key_clamped(offer_key[35:0]),
    .bat_len_clamped(offer_len[4:0]),
    .dsc_valid_clamped(dsc_valid[0]),
    .dsc_data_clamped(dsc_data[63:0]),
    .bist_done_clamped(bist_done[0]),
    .bist_fail_clamped(bist_fail[0]),
    .sts_idle_clamped(sts_idle[0]),
    .scan_out_clamped(scan_out[3:0])
  );

  top_channel_hash u_hash0 (
    .key(offer_key[35:0]),
    .masks(masks),
    .channel(offer_channel[2:0])
  );

  // Slice 1
  morlaix_slice u_slice1 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[1]),
    .l2_valid(l2_valid[1]),
    .l2_desc(l2_desc[127:64]),
    .l2_ready(slice_l2_ready[1]),
    .bat_req(slice_bat_req[1]),
    .bat_id(slice_bat_id[13:7]),
    .bat_key(slice_bat_key[71:36]),
    .bat_len(slice_bat_len[9:5]),
    .bat_grant(grant[1]),
    .bat_grant_id(grant_id[13:7]),
    .bat_refuse(refuse[1]),
    .dsc_valid(slice_dsc_valid[1]),
    .dsc_data(slice_dsc_data[127:64]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1]),
    .sts_idle(slice_sts_idle[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[7:4])
  );

  cell_clamp u_ready_clamp1 (
    .data(slice_l2_ready[1]),
    .enable(clamp_open[1]),
    .clamped(ready_clamped[1])
  );

  top_clamp_bank u_clamp1 (
    .enable(clamp_open[1]),
    .bat_req(slice_bat_req[1]),
    .bat_id(slice_bat_id[13:7]),
    .bat_key(slice_bat_key[71:36]),
    .bat_len(slice_bat_len[9:5]),
    .dsc_valid(slice_dsc_valid[1]),
    .dsc_data(slice_dsc_data[127:64]),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1]),
    .sts_idle(slice_sts_idle[1]),
    .scan_out(slice_scan_out[7:4]),
    .bat_req_clamped(offer_valid[1]),
    .bat_id_clamped(offer_id[13:7]),
    .bat_key_clamped(offer_key[71:36]),
    .bat_len_clamped(offer_len[9:5]),
    .dsc_valid_clamped(dsc_valid[1]),
    .dsc_data_clamped(dsc_data[127:64]),
    .bist_done_clamped(bist_done[1]),
    .bist_fail_clamped(bist_fail[1]),
    .sts_idle_clamped(sts_idle[1]),
    .scan_out_clamped(scan_out[7:4])
  );

  top_channel_hash u_hash1 (
    .key(offer_key[71:36]),
    .masks(masks),
    .channel(offer_channel[5:3])
  );

  // Slice 2
  morlaix_slice u_slice2 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[2]),
    .l2_valid(l2_valid[2]),
    .l2_desc(l2_desc[191:128]),
    .l2_ready(slice_l2_ready[2]),
    .bat_req(slice_bat_req[2]),
    .bat_id(slice_bat_id[20:14]),
    .bat_key(slice_bat_key[107:72]),
    .bat_len(slice_bat_len[14:10]),
    .bat_grant(grant[2]),
    .bat_grant_id(grant_id[20:14]),
    .bat_refuse(refuse[2]),
    .dsc_valid(slice_dsc_valid[2]),
    .dsc_data(slice_dsc_data[191:128]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2]),
    .sts_idle(slice_sts_idle[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[11:8])
  );

  cell_clamp u_ready_clamp2 (
    .data(slice_l2_ready[2]),
    .enable(clamp_open[2]),
    .clamped(ready_clamped[2])
  );

  top_clamp_bank u_clamp2 (
    .enable(clamp_open[2]),
    .bat_req(slice_bat_req[2]),
    .bat_id(slice_bat_id[20:14]),
    .bat_key(slice_bat_key[107:72]),
    .bat_len(slice_bat_len[14:10]),
    .dsc_valid(slice_dsc_valid[2]),
    .dsc_data(slice_dsc_data[191:128]),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2]),
    .sts_idle(slice_sts_idle[2]),
    .scan_out(slice_scan_out[11:8]),
    .bat_req_clamped(offer_valid[2]),
    .bat_id_clamped(offer_id[20:14]),
    .bat_key_clamped(offer_key[107:72]),
    .bat_len_clamped(offer_len[14:10]),
    .dsc_valid_clamped(dsc_valid[2]),
    .dsc_data_clamped(dsc_data[191:128]),
    .bist_done_clamped(bist_done[2]),
    .bist_fail_clamped(bist_fail[2]),
    .sts_idle_clamped(sts_idle[2]),
    .scan_out_clamped(scan_out[11:8])
  );

  top_channel_hash u_hash2 (
    .key(offer_key[107:72]),
    .masks(masks),
    .channel(offer_channel[8:6])
  );

  // Slice 3
  morlaix_slice u_slice3 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[3]),
    .l2_valid(l2_valid[3]),
    .l2_desc(l2_desc[255:192]),
    .l2_ready(slice_l2_ready[3]),
    .bat_req(slice_bat_req[3]),
    .bat_id(slice_bat_id[27:21]),
    .bat_key(slice_bat_key[143:108]),
    .bat_len(slice_bat_len[19:15]),
    .bat_grant(grant[3]),
    .bat_grant_id(grant_id[27:21]),
    .bat_refuse(refuse[3]),
    .dsc_valid(slice_dsc_valid[3]),
    .dsc_data(slice_dsc_data[255:192]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3]),
    .sts_idle(slice_sts_idle[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[15:12])
  );

  cell_clamp u_ready_clamp3 (
    .data(slice_l2_ready[3]),
    .enable(clamp_open[3]),
    .clamped(ready_clamped[3])
  );

  top_clamp_bank u_clamp3 (
    .enable(clamp_open[3]),
    .bat_req(slice_bat_req[3]),
    .bat_id(slice_bat_id[27:21]),
    .bat_key(slice_bat_key[143:108]),
    .bat_len(slice_bat_len[19:15]),
    .dsc_valid(slice_dsc_valid[3]),
    .dsc_data(slice_dsc_data[255:192]),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3]),
    .sts_idle(slice_sts_idle[3]),
    .scan_out(slice_scan_out[15:12]),
    .bat_req_clamped(offer_valid[3]),
    .bat_id_clamped(offer_id[27:21]),
    .bat_key_clamped(offer_key[143:108]),
    .bat_len_clamped(offer_len[19:15]),
    .dsc_valid_clamped(dsc_valid[3]),
    .dsc_data_clamped(dsc_data[255:192]),
    .bist_done_clamped(bist_done[3]),
    .bist_fail_clamped(bist_fail[3]),
    .sts_idle_clamped(sts_idle[3]),
    .scan_out_clamped(scan_out[15:12])
  );

  top_channel_hash u_hash3 (
    .key(offer_key[143:108]),
    .masks(masks),
    .channel(offer_channel[11:9])
  );

  // Slice 4
  morlaix_slice u_slice4 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[4]),
    .l2_valid(l2_valid[4]),
    .l2_desc(l2_desc[319:256]),
    .l2_ready(slice_l2_ready[4]),
    .bat_req(slice_bat_req[4]),
    .bat_id(slice_bat_id[34:28]),
    .bat_key(slice_bat_key[179:144]),
    .bat_len(slice_bat_len[24:20]),
    .bat_grant(grant[4]),
    .bat_grant_id(grant_id[34:28]),
    .bat_refuse(refuse[4]),
    .dsc_valid(slice_dsc_valid[4]),
    .dsc_data(slice_dsc_data[319:256]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[4]),
    .bist_fail(slice_bist_fail[4]),
    .sts_idle(slice_sts_idle[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(slice_scan_out[19:16])
  );

  cell_clamp u_ready_clamp4 (
    .data(slice_l2_ready[4]),
    .enable(clamp_open[4]),
    .clamped(ready_clamped[4])
  );

  top_clamp_bank u_clamp4 (
    .enable(clamp_open[4]),
    .bat_req(slice_bat_req[4]),
    .bat_id(slice_bat_id[34:28]),
    .bat_key(slice_bat_key[179:144]),
    .bat_len(slice_bat_len[24:20]),
    .dsc_valid(slice_dsc_valid[4]),
    .dsc_data(slice_dsc_data[319:256]),
    .bist_done(slice_bist_done[4]),
    .bist_fail(slice_bist_fail[4]),
    .sts_idle(slice_sts_idle[4]),
    .scan_out(slice_scan_out[19:16]),
    .bat_req_clamped(offer_valid[4]),
    .bat_id_clamped(offer_id[34:28]),
    .bat_key_clamped(offer_key[179:144]),
    .bat_len_clamped(offer_len[24:20]),
    .dsc_valid_clamped(dsc_valid[4]),
    .dsc_data_clamped(dsc_data[319:256]),
    .bist_done_clamped(bist_done[4]),
    .bist_fail_clamped(bist_fail[4]),
    .sts_idle_clamped(sts_idle[4]),
    .scan_out_clamped(scan_out[19:16])
  );

  top_channel_hash u_hash4 (
    .key(offer_key[179:144]),
    .masks(masks),
    .channel(offer_channel[14:12])
  );

  // Slice 5
  morlaix_slice u_slice5 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[5]),
    .l2_valid(l2_valid[5]),
    .l2_desc(l2_desc[383:320]),
    .l2_ready(slice_l2_ready[5]),
    .bat_req(slice_bat_req[5]),
    .bat_id(slice_bat_id[41:35]),
    .bat_key(slice_bat_key[215:180]),
    .bat_len(slice_bat_len[29:25]),
    .bat_grant(grant[5]),
    .bat_grant_id(grant_id[41:35]),
    .bat_refuse(refuse[5]),
    .dsc_valid(slice_dsc_valid[5]),
    .dsc_data(slice_dsc_data[383:320]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[5]),
    .bist_fail(slice_bist_fail[5]),
    .sts_idle(slice_sts_idle[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(slice_scan_out[23:20])
  );

  cell_clamp u_ready_clamp5 (
    .data(slice_l2_ready[5]),
    .enable(clamp_open[5]),
    .clamped(ready_clamped[5])
  );

  top_clamp_bank u_clamp5 (
    .enable(clamp_open[5]),
    .bat_req(slice_bat_req[5]),
    .bat_id(slice_bat_id[41:35]),
    .bat_key(slice_bat_key[215:180]),
    .bat_len(slice_bat_len[29:25]),
    .dsc_valid(slice_dsc_valid[5]),
    .dsc_data(slice_dsc_data[383:320]),
    .bist_done(slice_bist_done[5]),
    .bist_fail(slice_bist_fail[5]),
    .sts_idle(slice_sts_idle[5]),
    .scan_out(slice_scan_out[23:20]),
    .bat_req_clamped(offer_valid[5]),
    .bat_id_clamped(offer_id[41:35]),
    .bat_key_clamped(offer_key[215:180]),
    .bat_len_clamped(offer_len[29:25]),
    .dsc_valid_clamped(dsc_valid[5]),
    .dsc_data_clamped(dsc_data[383:320]),
    .bist_done_clamped(bist_done[5]),
    .bist_fail_clamped(bist_fail[5]),
    .sts_idle_clamped(sts_idle[5]),
    .scan_out_clamped(scan_out[23:20])
  );

  top_channel_hash u_hash5 (
    .key(offer_key[215:180]),
    .masks(masks),
    .channel(offer_channel[17:15])
  );

  // Slice 6
  morlaix_slice u_slice6 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[6]),
    .l2_valid(l2_valid[6]),
    .l2_desc(l2_desc[447:384]),
    .l2_ready(slice_l2_ready[6]),
    .bat_req(slice_bat_req[6]),
    .bat_id(slice_bat_id[48:42]),
    .bat_key(slice_bat_key[251:216]),
    .bat_len(slice_bat_len[34:30]),
    .bat_grant(grant[6]),
    .bat_grant_id(grant_id[48:42]),
    .bat_refuse(refuse[6]),
    .dsc_valid(slice_dsc_valid[6]),
    .dsc_data(slice_dsc_data[447:384]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[6]),
    .bist_fail(slice_bist_fail[6]),
    .sts_idle(slice_sts_idle[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(slice_scan_out[27:24])
  );

  cell_clamp u_ready_clamp6 (
    .data(slice_l2_ready[6]),
    .enable(clamp_open[6]),
    .clamped(ready_clamped[6])
  );

  top_clamp_bank u_clamp6 (
    .enable(clamp_open[6]),
    .bat_req(slice_bat_req[6]),
    .bat_id(slice_bat_id[48:42]),
    .bat_key(slice_bat_key[251:216]),
    .bat_len(slice_bat_len[34:30]),
    .dsc_valid(slice_dsc_valid[6]),
    .dsc_data(slice_dsc_data[447:384]),
    .bist_done(slice_bist_done[6]),
    .bist_fail(slice_bist_fail[6]),
    .sts_idle(slice_sts_idle[6]),
    .scan_out(slice_scan_out[27:24]),
    .bat_req_clamped(offer_valid[6]),
    .bat_id_clamped(offer_id[48:42]),
    .bat_key_clamped(offer_key[251:216]),
    .bat_len_clamped(offer_len[34:30]),
    .dsc_valid_clamped(dsc_valid[6]),
    .dsc_data_clamped(dsc_data[447:384]),
    .bist_done_clamped(bist_done[6]),
    .bist_fail_clamped(bist_fail[6]),
    .sts_idle_clamped(sts_idle[6]),
    .scan_out_clamped(scan_out[27:24])
  );

  top_channel_hash u_hash6 (
    .key(offer_key[251:216]),
    .masks(masks),
    .channel(offer_channel[20:18])
  );

  // Slice 7
  morlaix_slice u_slice7 (
    .clk_mp(clk_mp),
    .rst_n(slice_rst_n[7]),
    .l2_valid(l2_valid[7]),
    .l2_desc(l2_desc[511:448]),
    .l2_ready(slice_l2_ready[7]),
    .bat_req(slice_bat_req[7]),
    .bat_id(slice_bat_id[55:49]),
    .bat_key(slice_bat_key[287:252]),
    .bat_len(slice_bat_len[39:35]),
    .bat_grant(grant[7]),
    .bat_grant_id(grant_id[55:49]),
    .bat_refuse(refuse[7]),
    .dsc_valid(slice_dsc_valid[7]),
    .dsc_data(slice_dsc_data[511:448]),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[7]),
    .bist_fail(slice_bist_fail[7]),
    .sts_idle(slice_sts_idle[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(slice_scan_out[31:28])
  );

  cell_clamp u_ready_clamp7 (
    .data(slice_l2_ready[7]),
    .enable(clamp_open[7]),
    .clamped(ready_clamped[7])
  );

  top_clamp_bank u_clamp7 (
    .enable(clamp_open[7]),
    .bat_req(slice_bat_req[7]),
    .bat_id(slice_bat_id[55:49]),
    .bat_key(slice_bat_key[287:252]),
    .bat_len(slice_bat_len[39:35]),
    .dsc_valid(slice_dsc_valid[7]),
    .dsc_data(slice_dsc_data[511:448]),
    .bist_done(slice_bist_done[7]),
    .bist_fail(slice_bist_fail[7]),
    .sts_idle(slice_sts_idle[7]),
    .scan_out(slice_scan_out[31:28]),
    .bat_req_clamped(offer_valid[7]),
    .bat_id_clamped(offer_id[55:49]),
    .bat_key_clamped(offer_key[287:252]),
    .bat_len_clamped(offer_len[39:35]),
    .dsc_valid_clamped(dsc_valid[7]),
    .dsc_data_clamped(dsc_data[511:448]),
    .bist_done_clamped(bist_done[7]),
    .bist_fail_clamped(bist_fail[7]),
    .sts_idle_clamped(sts_idle[7]),
    .scan_out_clamped(scan_out[31:28])
  );

  top_channel_hash u_hash7 (
    .key(offer_key[287:252]),
    .masks(masks),
    .channel(offer_channel[23:21])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[34:32] = 3'b000;

  // Match batches to channels
  top_batch_matcher u_matcher (
    .clk(clk_mp),
    .rst_n(rst_mp_sync_n),
    .offer_valid(offer_valid),
    .offer_id(offer_id),
    .offer_len(offer_len),
    .offer_channel(offer_channel),
    .credit_return(ch_credit),
    .credit_load(credit_load),
    .credit_value(credit_value),
    .grant(grant),
    .grant_id(grant_id),
    .refuse(refuse),
    .window_slice(window_slice),
    .window_last(window_last),
    .idle(matcher_idle)
  );

  // Stream the granted batches
  top_crossbar u_crossbar (
    .clk(clk_mp),
    .rst_n(rst_mp_sync_n),
    .window_slice(window_slice),
    .window_last(window_last),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .ch_valid(ch_valid_register),
    .ch_desc(ch_desc),
    .idle(crossbar_idle)
  );

  // Drop the channel valids as soon as the reset pin falls
  assign ch_valid = ch_valid_register & {8{rst_mp_sync_n}};

  assign windows_idle = matcher_idle & crossbar_idle;

  // Hold the configuration on clk_mp
  top_config u_config (
    .clk(clk_mp),
    .rst_n(rst_mp_sync_n),
    .send_req(send_req),
    .send_data(shadow),
    .send_ack(send_ack),
    .load_req(load_req),
    .load_ack(load_ack),
    .target(target),
    .need_config(need_config),
    .slice_idle(sts_idle),
    .slice_bist_done(bist_done),
    .slice_bist_fail(bist_fail),
    .windows_idle(windows_idle),
    .slices_in_reset(slices_in_reset),
    .power_drain(power_drain),
    .powered(powered),
    .cfg_age_stream(cfg_age_stream),
    .cfg_age_random(cfg_age_random),
    .cfg_batch_max(cfg_batch_max),
    .cfg_drain(cfg_drain),
    .bist_start(bist_start),
    .masks(masks),
    .credit_load(credit_load),
    .credit_value(credit_value),
    .status(status)
  );

  // Sequence slice power
  top_power_sequencer u_power_sequencer (
    .clk(clk_mp),
    .rst_n(rst_mp_sync_n),
    .off_request(off_request),
    .switch_good(switch_good),
    .slice_idle(sts_idle),
    .windows_idle(windows_idle),
    .slice_rst_n(slice_rst_n),
    .clamp_n(clamp_n),
    .drain(power_drain),
    .off_ack(off_ack_state),
    .powered(powered),
    .slices_in_reset(slices_in_reset)
  );

  // Serve the register port on clk_reg
  top_register_block u_register_block (
    .clk(clk_reg),
    .rst_n(rst_reg_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_register),
    .reg_rdata(reg_rdata_register),
    .pwr_off_req(pwr_off_req),
    .pwr_sw_good(pwr_sw_good),
    .pwr_off_ack(off_ack_register),
    .off_request(off_request),
    .switch_good(switch_good),
    .off_ack_state(off_ack_state),
    .shadow(shadow),
    .send_req(send_req),
    .send_ack(send_ack),
    .need_config(need_config),
    .load_req(load_req),
    .load_ack(load_ack),
    .load_data(target),
    .status(status)
  );

  // Drop the register port outputs as soon as the reset pin falls
  // Read data is gated too, because it must be 0 whenever reg_ack is low.
  assign reg_ack = reg_ack_register & rst_reg_sync_n;
  assign reg_rdata = reg_rdata_register & {32{rst_reg_sync_n}};
  assign pwr_off_ack = off_ack_register & rst_reg_sync_n;

endmodule
