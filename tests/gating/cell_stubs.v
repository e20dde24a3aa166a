// Port stubs of the kit's clock gate and SRAMs, so that the register analysis keeps them as black boxes
(* blackbox *) module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram7_2048x39 (input clk, input ce_in, input we_in, input [10:0] addr_in, input [38:0] wd_in, input [38:0] w_mask_in, output [38:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x256 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [255:0] wd_in, input [255:0] w_mask_in, output [255:0] rd_out); endmodule
