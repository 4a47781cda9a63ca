tb/morlaix_ref_pkg.sv
tb/morlaix_scoreboard.sv
tb/morlaix_channel_model.sv
tb/morlaix_tb.sv
