// Skew loop for lanes 1 to 7. Every cycle, each lane adds its sign product with its later
// neighbour and subtracts the one with its earlier neighbour. Lane 7's later neighbour is lane 0
// of the next window, so lane 7 adds its pairs one cycle late. After 2^log2_period valid windows,
// a lane whose sum exceeds the threshold has its trim lowered by one and a lane whose sum lies
// below minus the threshold has it raised by one, within 0 to 63, and the sums restart.
module skew_loop (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] window,
    input  wire        window_valid,

    input  wire        enable,
    input  wire [3:0]  log2_period,
    input  wire [15:0] threshold,

    input  wire [7:0]  trim_write,
    input  wire [5:0]  write_data,

    output wire [47:0] trim
);

    // Loop settings
    // The loop works from a copy of its settings taken here, because the register bank sits
    // across the die. A write therefore reaches the loop one edge later, still within its access,
    // and a new threshold one edge after that, when the margins below are next registered.
    reg        active;
    reg [14:0] period_last;
    reg [15:0] limit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            period_last <= 15'd0;
            limit       <= 16'd0;
        end else begin
            active      <= enable;
            period_last <= ~(15'h7FFF << log2_period);
            limit       <= threshold;
        end
    end

    genvar k;
    genvar i;

    // Sign products of adjacent lanes
    // An invalid window is zero in every lane, so its signs and products are zero and it adds
    // nothing to the sums without further gating by the valid bit.
    wire [7:0] positive;
    wire [7:0] negative;
    wire [6:0] pair_same;
    wire [6:0] pair_opposite;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_sign
            assign negative[k] = window[8*k+7];
            assign positive[k] = !window[8*k+7] && (window[8*k+6:8*k] != 7'd0);
        end

        for (k = 0; k < 7; k = k + 1) begin : g_pair
            assign pair_same[k] = (positive[k] && positive[k+1]) || (negative[k] && negative[k+1]);
            assign pair_opposite[k] = (positive[k] && negative[k+1]) || (negative[k] && positive[k+1]);
        end
    endgenerate

    // Previous window: lane 7's sign and the lane 6 and 7 product
    reg previous_positive;
    reg previous_negative;
    reg previous_same;
    reg previous_opposite;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_positive <= 1'b0;
            previous_negative <= 1'b0;
            previous_same     <= 1'b0;
            previous_opposite <= 1'b0;
        end else if (!active) begin
            previous_positive <= 1'b0;
            previous_negative <= 1'b0;
            previous_same     <= 1'b0;
            previous_opposite <= 1'b0;
        end else begin
            previous_positive <= positive[7];
            previous_negative <= negative[7];
            previous_same     <= pair_same[6];
            previous_opposite <= pair_opposite[6];
        end
    end

    // Lane 7 and lane 0 of this window
    wire cross_same = (previous_positive && positive[0]) || (previous_negative && negative[0]);
    wire cross_opposite = (previous_positive && negative[0]) || (previous_negative && positive[0]);

    // Later and earlier products of each lane as two-bit signed values
    wire [15:2] later_product;
    wire [15:2] earlier_product;

    generate
        for (k = 1; k < 7; k = k + 1) begin : g_inner_product
            assign later_product[2*k+1:2*k] = {pair_opposite[k], pair_same[k] || pair_opposite[k]};
            assign earlier_product[2*k+1:2*k] = {pair_opposite[k-1], pair_same[k-1] || pair_opposite[k-1]};
        end
    endgenerate

    assign later_product[15:14] = {cross_opposite, cross_same || cross_opposite};
    assign earlier_product[15:14] = {previous_opposite, previous_same || previous_opposite};

    // Period counter
    // Stored counts stay below 2^15, because every count that reaches the period restarts.
    // A period shortened by a write ends at the next valid window.
    reg  [14:0] period_count;
    wire        period_end = active && window_valid && (period_count >= period_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= 15'd0;
        end else if (!active || period_end) begin
            period_count <= 15'd0;
        end else if (window_valid) begin
            period_count <= period_count + 15'd1;
        end
    end

    wire [18:0] limit_wide = {3'b000, limit};

    // Lane 0 trim, written only
    reg [5:0] reference_trim;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_trim <= 6'd32;
        end else if (trim_write[0]) begin
            reference_trim <= write_data;
        end
    end

    assign trim[5:0] = reference_trim;

    // Sums and trims of lanes 1 to 7
    // Each sum is kept as a settled part and the change of the last cycle, and the margins of
    // the settled part against the threshold are registered beside it. The window's change
    // and the pending one add -4 to 4 to a margin, so the threshold tests are prepared for each
    // of these and the window only picks one. No adder then lies between stage 4 and the
    // trims. A period holds at most 2^15 + 1 changes of at most 2 each, so no sum can wrap.
    generate
        for (k = 1; k < 8; k = k + 1) begin : g_lane
            wire signed [1:0] later = later_product[2*k+1:2*k];
            wire signed [1:0] earlier = earlier_product[2*k+1:2*k];
            wire signed [2:0] change = {later[1], later} - {earlier[1], earlier};

            reg  signed [17:0] settled;
            reg  signed [2:0]  pending;
            reg  signed [18:0] above_margin;
            reg  signed [18:0] below_margin;
            wire        [18:0] settled_wide = {settled[17], settled};
            wire        [18:0] pending_wide = {{16{pending[2]}}, pending};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    settled      <= 18'sd0;
                    pending      <= 3'sd0;
                    above_margin <= 19'sd0;
                    below_margin <= 19'sd0;
                end else if (!active || period_end) begin
                    settled      <= 18'sd0;
                    pending      <= 3'sd0;
                    above_margin <= 19'd0 - limit_wide;
                    below_margin <= limit_wide;
                end else begin
                    settled      <= settled + {{15{pending[2]}}, pending};
                    pending      <= change;
                    above_margin <= settled_wide + pending_wide - limit_wide;
                    below_margin <= settled_wide + pending_wide + limit_wide;
                end
            end

            // Threshold tests for the sum after this cycle, indexed by pending + change + 4
            // The pending change comes from a register, so it selects five of the tests ahead
            // of the window, whose change then picks one.
            wire [8:0] above;
            wire [8:0] below;

            for (i = 0; i < 9; i = i + 1) begin : g_test
                localparam signed [18:0] BOUND = 4 - i;

                assign above[i] = above_margin > BOUND;
                assign below[i] = below_margin < BOUND;
            end

            wire [3:0] pending_index = {pending[2], pending} + 4'd2;
            wire [4:0] above_after = above[pending_index +: 5];
            wire [4:0] below_after = below[pending_index +: 5];
            wire [2:0] change_index = change + 3'd2;
            wire       late = above_after[change_index];
            wire       early = below_after[change_index];

            reg [5:0] lane_trim;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_trim <= 6'd32;
                end else if (trim_write[k]) begin
                    lane_trim <= write_data;
                end else if (period_end && late && lane_trim != 6'd0) begin
                    lane_trim <= lane_trim - 6'd1;
                end else if (period_end && early && lane_trim != 6'd63) begin
                    lane_trim <= lane_trim + 6'd1;
                end
            end

            assign trim[6*k+5:6*k] = lane_trim;
        end
    endgenerate

endmodule
