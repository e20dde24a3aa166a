// Lane coefficient store: one fakeram7_256x256, single port, read data one cycle after the access
module idc_sram_256x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro takes its clock-edge energy whether or not a cycle accesses it, so its clock
  // runs only in cycles with enable high. Nothing in it is scanned, so the test enable is tied low.
  logic gated_clk;

  idc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
