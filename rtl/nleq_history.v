// Regressor history of both lanes

module nleq_history (
  input  wire        clk,
  input  wire        scan_en,

  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [59:0] write_data0,
  input  wire [59:0] write_data1,

  input  wire        read_enable,
  input  wire [5:0]  read_address0,
  input  wire [5:0]  read_address1,
  output wire [59:0] read_data0,
  output wire [59:0] read_data1
);

  nleq_history_ram u_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data0),
    .read_enable(read_enable),
    .read_address(read_address0),
    .read_data(read_data0)
  );

  nleq_history_ram u_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data1),
    .read_enable(read_enable),
    .read_address(read_address1),
    .read_data(read_data1)
  );

endmodule
