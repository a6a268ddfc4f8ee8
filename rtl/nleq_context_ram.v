// Context SRAM wrapper

module nleq_context_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output reg  [63:0] read_data
);

  // Keep the macro idle during scan shift
  wire macro_enable = chip_enable & ~scan_en;
  wire [63:0] macro_data;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // Note a read for the output register
  reg read_done;

  always @(posedge clk) begin
    read_done <= macro_enable & ~write_enable;
  end

  // Hold read data until the next read
  wire output_clk;

  nleq_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
