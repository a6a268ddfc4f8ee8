// Single-port 256x64 SRAM, simulation model

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Start with every word unknown
  integer word;
  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      mem[word] = {64{1'bx}};
    end
  end

  // Write or read, read data registered
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
