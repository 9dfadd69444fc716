// One lane of the corrected-sample path. Stage 2 subtracts the offset from the sample in
// Q8.4, stage 3 multiplies the difference by the low and the high six bits of the gain, and
// stage 4 adds the two partial products with the rounding constant, keeps bits 22 to 15
// and saturates them to 8 bits. Stage 4 is zero when the partial products are not valid.
module lane_front_end (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  sample,
    input  wire [11:0] offset,
    input  wire [11:0] gain,
    input  wire        product_valid,

    output reg  [7:0]  corrected
);

    // Stage 2: offset subtract
    reg signed [12:0] difference;

    always @(posedge clk) begin
        difference <= {sample[7], sample, 4'd0} - {offset[11], offset};
    end

    // Stage 3: partial products
    // Each partial product is written as a sum of shifted rows, which synthesis builds as a
    // carry-save tree with one final adder. A plain multiply maps to a slower array here.
    wire [18:0] difference_wide = {{6{difference[12]}}, difference};
    wire [18:0] low_row [0:5];
    wire [18:0] high_row [0:5];

    genvar i;

    generate
        for (i = 0; i < 6; i = i + 1) begin : g_row
            assign low_row[i] = gain[i] ? difference_wide << i : 19'd0;
            assign high_row[i] = gain[i+6] ? difference_wide << i : 19'd0;
        end
    endgenerate

    reg signed [18:0] product_low;
    reg signed [18:0] product_high;

    always @(posedge clk) begin
        product_low  <= low_row[0] + low_row[1] + low_row[2] + low_row[3] + low_row[4] + low_row[5];
        product_high <= high_row[0] + high_row[1] + high_row[2] + high_row[3] + high_row[4] + high_row[5];
    end

    // Stage 4: round half up and saturate
    // The full product lies within -16769025 and 16707600, so 25 bits hold it with the
    // rounding constant added. Bits 14 to 0 of the sum only carry into the result.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [24:0] rounded = {product_high, 6'd0} + {{6{product_low[18]}}, product_low} + 25'sd16384;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               above = !rounded[24] && (rounded[23:22] != 2'b00);
    wire               below = rounded[24] && (rounded[23:22] != 2'b11);
    wire [7:0]         saturated = above ? 8'h7F : below ? 8'h80 : rounded[22:15];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected <= 8'd0;
        end else begin
            corrected <= product_valid ? saturated : 8'd0;
        end
    end

endmodule
