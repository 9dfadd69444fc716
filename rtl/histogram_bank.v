// Eight histogram lanes and the window controller that runs them
module histogram_bank (
    input  wire         clk,
    input  wire         histogram_clk,
    input  wire         rst_n,

    // stage 4
    input  wire [63:0]  window,
    input  wire         window_valid,
    output wire         window_first,
    output wire         window_last,

    // register bank
    input  wire         continuous,
    input  wire [31:0]  window_length,
    input  wire         window_start,
    input  wire         window_abort,
    input  wire         results_ready_clear,
    output wire         results_ready,
    output wire         histogram_busy,
    output wire         window_active,
    output wire [31:0]  window_count,
    output wire [31:0]  overrun_count,
    output wire [255:0] max_count,
    output wire [63:0]  max_bin,

    input  wire         bin_read_request,
    input  wire [10:0]  bin_read_address,
    output wire         bin_read_done,
    output wire [31:0]  bin_read_data,

    output wire         clock_request
);

    // Window controller on the free clock
    wire count_enable;
    wire clear_write;
    wire [7:0] read_enable;
    wire [7:0] access_bin;
    wire [255:0] lane_data;

    window_controller u_controller (
        .clk(clk),
        .rst_n(rst_n),
        .window_valid(window_valid),
        .window_first(window_first),
        .window_last(window_last),
        .continuous(continuous),
        .window_length(window_length),
        .window_start(window_start),
        .window_abort(window_abort),
        .results_ready_clear(results_ready_clear),
        .results_ready(results_ready),
        .histogram_busy(histogram_busy),
        .window_active(window_active),
        .window_count(window_count),
        .overrun_count(overrun_count),
        .max_count(max_count),
        .max_bin(max_bin),
        .bin_read_request(bin_read_request),
        .bin_read_address(bin_read_address),
        .bin_read_done(bin_read_done),
        .bin_read_data(bin_read_data),
        .count_enable(count_enable),
        .clear_write(clear_write),
        .read_enable(read_enable),
        .access_bin(access_bin),
        .lane_data(lane_data),
        .clock_request(clock_request)
    );

    // Lanes on the gated histogram clock
    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            histogram_lane u_lane (
                .clk(histogram_clk),
                .rst_n(rst_n),
                .sample(window[8*k+7:8*k]),
                .count_enable(count_enable),
                .clear_write(clear_write),
                .read_enable(read_enable[k]),
                .access_bin(access_bin),
                .read_data(lane_data[32*k+31:32*k])
            );
        end
    endgenerate

endmodule
