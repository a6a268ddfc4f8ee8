// Context bank

module nleq_context_bank #(
  parameter WINDOW = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    rst_q,
  input  wire                    scan_en,

  // accepted switch word in P: read the new context
  input  wire                    read_request_p,
  input  wire [7:0]              read_context_p,

  // accepted switch word entering W: save, then restore
  input  wire                    switch_b6,
  input  wire [7:0]              switch_context_b6,
  input  wire [32*3*WINDOW-1:0]  coef,

  output reg  [7:0]              active,
  output wire                    written_active,
  output wire                    restore,
  output wire [32*3*WINDOW-1:0]  restore_set
);

  localparam COEF_BITS = 32 * 3 * WINDOW;
  localparam GROUPS = 16;

  // Share one port between the restore read and the save write. Switch words closer
  // than seven cycles are dropped at P, so the two never meet.
  wire        chip_enable = read_request_p | switch_b6;
  wire [7:0]  address = switch_b6 ? active : read_context_p;
  wire [191:0] save_word = {{(192-COEF_BITS){1'b0}}, coef};
  wire [191:0] read_word;

  genvar ram;
  generate
    for (ram = 0; ram < 3; ram = ram + 1) begin : g_ram
      nleq_context_ram u_ram (
        .clk(clk),
        .scan_en(scan_en),
        .chip_enable(chip_enable),
        .write_enable(switch_b6),
        .address(address),
        .write_data(save_word[64*ram+63:64*ram]),
        .read_data(read_word[64*ram+63:64*ram])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n && rst_q) begin
      port_conflict_check: assert (!(read_request_p && switch_b6));
    end
  end

  // Set written flags, one gated group per sixteen contexts
  wire [255:0] written;

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_written
      reg  [15:0] flags;
      wire        group_clk;
      wire        group_save = switch_b6 & (active[7:4] == group);

      nleq_clock_gate u_gate (
        .clk(clk),
        .enable(group_save | ~rst_q),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      always @(posedge group_clk) begin
        if (!rst_q) begin
          flags <= 16'd0;
        end
        else begin
          flags <= flags | (16'd1 << active[3:0]);
        end
      end

      assign written[16*group+15:16*group] = flags;
    end
  endgenerate

  assign written_active = written[active];

  // Switch the active context
  wire active_clk;

  nleq_clock_gate u_active_gate (
    .clk(clk),
    .enable(switch_b6 | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always @(posedge active_clk) begin
    if (!rst_q) begin
      active <= 8'd0;
    end
    else begin
      active <= switch_context_b6;
    end
  end

  // Restore the saved set, or the identity set for a context never saved
  wire [COEF_BITS-1:0] identity_set = {{(COEF_BITS-16){1'b0}}, 16'd16384};
  wire                 target_written = written[switch_context_b6];

  assign restore = switch_b6 & (switch_context_b6 != active);
  assign restore_set = target_written ? read_word[COEF_BITS-1:0] : identity_set;

endmodule
