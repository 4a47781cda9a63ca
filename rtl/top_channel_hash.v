// Channel hash
module top_channel_hash (
  input  wire [35:0]  key,
  input  wire [107:0] masks,
  output wire [2:0]   channel
);

  assign channel[0] = ^(key & masks[35:0]);
  assign channel[1] = ^(key & masks[71:36]);
  assign channel[2] = ^(key & masks[107:72]);

endmodule
