// Coefficient copy for one lane

module nleq_coef_copy #(
    parameter WINDOW = 2
) (
    input                       clk,
    input                       rst_q,
    input                       scan_en,
    input                       load,
    input  [32*3*WINDOW-1:0]    coef,
    output [24*3*WINDOW-1:0]    copy
);

    localparam PARTS = 2 * 3 * WINDOW;

    // Identity set, coefficient 0 at 1.0 and the rest zero
    localparam [24*3*WINDOW-1:0] IDENTITY = 1024;

    wire                    copy_clock;
    wire [12*PARTS-1:0]     rounded;
    reg  [12*PARTS-1:0]     copy_q;

    // Round each 16-bit part half up to 12 bits and saturate
    // Rounding can only carry past the top at +2048, so only the positive limit exists.
    genvar part;

    generate
        for (part = 0; part < PARTS; part = part + 1) begin : parts
            wire [15:0] value = coef[16*part +: 16];
            wire [12:0] scaled = {value[15], value[15:4]} + {12'd0, value[3]};
            wire        overflow = ~scaled[12] & scaled[11];
            assign rounded[12*part +: 12] = overflow ? 12'h7ff : scaled[11:0];
        end
    endgenerate

    // Load as a data beat enters the window register, and on reset
    nleq_clock_gate u_gate_copy (.clk(clk), .enable(load | ~rst_q), .test_enable(scan_en), .gated_clk(copy_clock));

    always @(posedge copy_clock) begin
        if (!rst_q) begin
            copy_q <= IDENTITY;
        end else begin
            copy_q <= rounded;
        end
    end

    assign copy = copy_q;

endmodule
