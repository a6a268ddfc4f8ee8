// History register file wrapper

module nleq_history_ram (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [59:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output reg  [59:0] read_data
);

  // Keep both ports idle during scan shift
  wire macro_write = write_enable & ~scan_en;
  wire macro_read = read_enable & ~scan_en;
  wire [63:0] macro_data;

  fakeregfile_64x64 u_macro (
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(write_address),
    .wdata_in({4'b0000, write_data}),
    .wmask_in({64{1'b1}}),
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(read_address),
    .rdata_out(macro_data)
  );

  // Note a read for the output register
  reg read_done;

  always @(posedge clk) begin
    read_done <= macro_read;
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
    read_data <= macro_data[59:0];
  end

endmodule
