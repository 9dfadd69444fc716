// The correlator tile registers the window from the west, passes it east through a second
// register and keeps the earlier windows that its longest lag reaches. For each of its LAGS
// lags, starting at lag tile_index * LAGS, every lane is multiplied by the sample that many
// periods older, and the eight products are summed in two stages into a 44-bit saturating
// accumulator. A first window restarts the accumulators and a last window copies them to the
// result registers, which res_sel reads without a clock.
module esm_tile #(
    parameter LAGS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  tile_index,

    input  wire [63:0] win_in,
    input  wire        win_in_valid,
    input  wire        win_in_first,
    input  wire        win_in_last,

    output reg  [63:0] win_out,
    output reg         win_out_valid,
    output reg         win_out_first,
    output reg         win_out_last,

    input  wire [2:0]  res_sel,
    output wire [43:0] res_data,

    // Scan chains and clock gates are inserted by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire        scan_enable,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // Longest lag, and the older windows that it reaches
    localparam REACH = 4 * LAGS - 1;
    localparam DEPTH = (REACH + 7) / 8;

    // Sum and accumulator widths
    localparam SUM_WIDTH = 19;
    localparam ACC_WIDTH = 44;
    localparam UPPER_WIDTH = ACC_WIDTH - SUM_WIDTH;
    localparam [ACC_WIDTH-1:0] HIGHEST = {1'b0, {(ACC_WIDTH-1){1'b1}}};
    localparam [ACC_WIDTH-1:0] LOWEST = {1'b1, {(ACC_WIDTH-1){1'b0}}};

    genvar j;
    genvar k;
    genvar t;

    assign scan_out = 4'b0000;

    // West input register
    reg [63:0] input_window;
    reg        input_valid;
    reg        input_first;
    reg        input_last;

    always @(posedge clk) begin
        input_window <= win_in;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_valid <= win_in_valid;
            input_first <= win_in_first;
            input_last <= win_in_last;
        end
    end

    // East feedthrough register
    always @(posedge clk) begin
        win_out <= input_window;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_out_valid <= 1'b0;
            win_out_first <= 1'b0;
            win_out_last <= 1'b0;
        end else begin
            win_out_valid <= input_valid;
            win_out_first <= input_first;
            win_out_last <= input_last;
        end
    end

    // History of the last REACH samples, newest at the top
    reg [8*REACH-1:0] history;
    reg [DEPTH-1:0]   history_valid;

    always @(posedge clk) begin
        history <= {input_window, history[8*REACH-1:64]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= {DEPTH{1'b0}};
        end else begin
            history_valid <= {input_valid, history_valid[DEPTH-1:1]};
        end
    end

    // Sample stream, byte i holding s[8n - REACH + i]
    wire [8*REACH+63:0] stream = {input_window, history};
    wire [DEPTH:0]      window_valid = {input_valid, history_valid};

    // Flags that travel with the products
    reg product_first;
    reg product_last;
    reg partial_first;
    reg partial_last;
    reg sum_first;
    reg sum_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_first <= 1'b0;
            product_last <= 1'b0;
            partial_first <= 1'b0;
            partial_last <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            product_first <= input_first;
            product_last <= input_last;
            partial_first <= product_first;
            partial_last <= product_last;
            sum_first <= partial_first;
            sum_last <= partial_last;
        end
    end

    // Signed 8x8 product
    function [15:0] signed_product;
        input signed [7:0] a;
        input signed [7:0] b;
        begin
            signed_product = a * b;
        end
    endfunction

    // Lags
    wire [LAGS*ACC_WIDTH-1:0] results;

    generate
        for (j = 0; j < LAGS; j = j + 1) begin : lag

            // Products, the older sample chosen by the tile's position
            // The older sample reads as zero unless both windows are valid, so an invalid
            // product is zero without a mask on the wide current-window fan-out. History data
            // has no reset and stays hidden behind the reset valid bits until it is replaced.
            wire [17:0] widened [0:7];

            for (k = 0; k < 8; k = k + 1) begin : lane
                wire [31:0] candidates;

                for (t = 0; t < 4; t = t + 1) begin : position
                    localparam INDEX = REACH + k - j - LAGS * t;
                    localparam AGE = (REACH + 7 - INDEX) / 8;

                    wire pick = tile_index == t && input_valid && window_valid[DEPTH-AGE];

                    assign candidates[8*t +: 8] = pick ? stream[8*INDEX +: 8] : 8'd0;
                end

                wire [7:0]  current_sample = stream[8*(REACH+k) +: 8];
                wire [7:0]  older_sample = candidates[7:0] | candidates[15:8]
                                         | candidates[23:16] | candidates[31:24];
                reg  [15:0] product;

                always @(posedge clk) begin
                    product <= signed_product(current_sample, older_sample);
                end

                assign widened[k] = {{2{product[15]}}, product};
            end

            // Adder tree
            reg [17:0]          partial_low;
            reg [17:0]          partial_high;
            reg [SUM_WIDTH-1:0] sum;

            always @(posedge clk) begin
                partial_low <= widened[0] + widened[1] + widened[2] + widened[3];
                partial_high <= widened[4] + widened[5] + widened[6] + widened[7];
                sum <= {partial_low[17], partial_low} + {partial_high[17], partial_high};
            end

            // Saturating accumulator
            // A full-width carry chain does not fit the cycle at the slow corner, so only the
            // low bits are added. The upper bits are the accumulator's, one more or one less,
            // chosen by the low carry and the sign of the sum, and an addition can only
            // saturate from the extreme upper values.
            reg [ACC_WIDTH-1:0] accumulator;
            reg [ACC_WIDTH-1:0] result;

            wire [UPPER_WIDTH-1:0] upper_held = accumulator[ACC_WIDTH-1:SUM_WIDTH];
            wire [UPPER_WIDTH-1:0] upper_up = upper_held + 1'b1;
            wire [UPPER_WIDTH-1:0] upper_down = upper_held - 1'b1;
            wire                   at_top = upper_held == HIGHEST[ACC_WIDTH-1:SUM_WIDTH];
            wire                   at_bottom = upper_held == LOWEST[ACC_WIDTH-1:SUM_WIDTH];

            wire [SUM_WIDTH:0]     lower = {1'b0, accumulator[SUM_WIDTH-1:0]} + {1'b0, sum};
            wire [SUM_WIDTH-1:0]   lower_bits = lower[SUM_WIDTH-1:0];
            wire                   carry = lower[SUM_WIDTH];
            wire                   negative = sum[SUM_WIDTH-1];

            reg  [ACC_WIDTH-1:0]   added;

            always @(*) begin
                case ({carry, negative})
                    2'b10: added = at_top ? HIGHEST : {upper_up, lower_bits};
                    2'b01: added = at_bottom ? LOWEST : {upper_down, lower_bits};
                    default: added = {upper_held, lower_bits};
                endcase
            end

            wire [ACC_WIDTH-1:0]   restarted = {{UPPER_WIDTH{negative}}, sum};
            wire [ACC_WIDTH-1:0]   next_accumulator = sum_first ? restarted : added;

            always @(posedge clk) begin
                accumulator <= next_accumulator;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    result <= {ACC_WIDTH{1'b0}};
                end else if (sum_last) begin
                    result <= next_accumulator;
                end
            end

            assign results[ACC_WIDTH*j +: ACC_WIDTH] = result;
        end
    endgenerate

    // Result readout, lags beyond LAGS read 0
    wire [8*ACC_WIDTH-1:0] result_table = {{((8-LAGS)*ACC_WIDTH){1'b0}}, results};

    assign res_data = result_table[ACC_WIDTH*res_sel +: ACC_WIDTH];

endmodule
