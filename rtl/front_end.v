// Stages 2 to 4 of the corrected-sample path: eight lanes and their valid pipeline
module front_end (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] sample,
    input  wire        sample_valid,

    input  wire [95:0] offset,
    input  wire [95:0] gain,

    output wire [63:0] window,
    output reg         window_valid
);

    // Valid pipeline
    reg difference_valid;
    reg product_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
            product_valid    <= 1'b0;
            window_valid     <= 1'b0;
        end else begin
            difference_valid <= sample_valid;
            product_valid    <= difference_valid;
            window_valid     <= product_valid;
        end
    end

    // Lanes
    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            lane_front_end u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .sample        (sample[8*k+7:8*k]),
                .offset        (offset[12*k+11:12*k]),
                .gain          (gain[12*k+11:12*k]),
                .product_valid (product_valid),
                .corrected     (window[8*k+7:8*k])
            );
        end
    endgenerate

endmodule
