// Runs the eight histograms and frames the correlator windows. After reset and before every
// window the bins are cleared, then valid windows are counted up to WINDOW_LENGTH, then all
// lanes are scanned in parallel for their largest bin. Every state waits three cycles before
// it touches the SRAMs, so the last counted sample's write has landed first.
module window_controller (
    input  wire         clk,
    input  wire         rst_n,

    // stage 4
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

    // histogram lanes
    output wire         count_enable,
    output wire         clear_write,
    output wire [7:0]   read_enable,
    output wire [7:0]   access_bin,
    input  wire [255:0] lane_data,

    output wire         clock_request
);

    localparam [1:0] CLEAR = 2'd0;
    localparam [1:0] IDLE = 2'd1;
    localparam [1:0] COUNT = 2'd2;
    localparam [1:0] SCAN = 2'd3;

    reg [1:0] state;
    reg [1:0] settle;
    reg window_pending;
    reg [8:0] access_index;
    reg [31:0] counted;
    reg first_window;
    reg final_window;
    reg ready;
    reg [31:0] finished_windows;
    reg [31:0] overrun_windows;

    // Counting and window flags
    wire settled = (settle == 2'd0);
    wire counting = (state == COUNT);
    wire count_now = counting & window_valid;
    wire window_ends = count_now & final_window;

    assign count_enable = count_now;
    assign window_first = count_now & first_window;
    assign window_last = window_ends & ~ready;

    // Clear and scan sequencing
    wire clearing = (state == CLEAR) & settled;
    wire clear_done = clearing & (access_index[7:0] == 8'd255);
    wire scan_issue = (state == SCAN) & settled & ~access_index[8];

    reg scan_fetch;
    reg scan_compare;
    reg scan_fetch_last;
    reg scan_done;
    reg [7:0] compare_bin;

    // Bin read sequencing
    reg bin_pending;
    reg bin_issue;
    reg bin_fetch;
    reg bin_ready;
    reg [2:0] bin_lane;
    reg response_done;
    reg [31:0] response_data;
    wire bin_accept = bin_read_request & (state == IDLE);

    // Next state
    reg [1:0] next_state;

    always @(*) begin
        next_state = state;
        case (state)
            CLEAR: begin
                if (clear_done) begin
                    next_state = (window_pending & ~window_abort) ? COUNT : IDLE;
                end
            end
            IDLE: begin
                if (window_start & ~window_abort) begin
                    next_state = CLEAR;
                end
            end
            COUNT: begin
                if (window_abort) begin
                    next_state = IDLE;
                end else if (window_ends & ready) begin
                    next_state = continuous ? CLEAR : IDLE;
                end else if (window_ends) begin
                    next_state = SCAN;
                end
            end
            default: begin
                if (window_abort) begin
                    next_state = IDLE;
                end else if (scan_done) begin
                    next_state = continuous ? CLEAR : IDLE;
                end
            end
        endcase
    end

    wire state_change = (next_state != state);
    wire scan_finish = (state == SCAN) & scan_done & ~window_abort;
    wire overrun = counting & window_ends & ready & ~window_abort;

    // State, settle delay and window start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CLEAR;
            settle <= 2'd3;
            window_pending <= 1'b0;
        end else begin
            state <= next_state;

            if (state_change) begin
                settle <= 2'd3;
            end else if (!settled) begin
                settle <= settle - 2'd1;
            end

            if (state == CLEAR && window_abort) begin
                window_pending <= 1'b0;
            end else if (state != CLEAR && next_state == CLEAR) begin
                window_pending <= 1'b1;
            end
        end
    end

    // Access index: clear and scan bin, or the bin of a register read. The SRAM address
    // takes a copy that counts for itself, so that the index's next-state logic stays off
    // the wires to the eight SRAMs and synthesis cannot merge the two. Both always hold
    // the same bin.
    reg [7:0] address_bin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_index <= 9'd0;
            address_bin <= 8'd0;
        end else if (state_change) begin
            access_index <= 9'd0;
            address_bin <= 8'd0;
        end else if (clearing | scan_issue) begin
            access_index <= access_index + 9'd1;
            address_bin <= address_bin + 8'd1;
        end else if (bin_accept) begin
            access_index <= {1'b0, bin_read_address[7:0]};
            address_bin <= bin_read_address[7:0];
        end
    end

    assign access_bin = address_bin;
    assign clear_write = clearing;

    // Valid windows counted in this window. Whether the next counted window is the first or
    // the last is registered a cycle ahead to keep the 32-bit compare off the paths to tile 0,
    // so a new WINDOW_LENGTH takes effect one cycle after its write.
    //
    // The flags are those of the next count, each taken for its three cases (clear,
    // count, hold) from registers alone, so that window_valid only selects among them.
    // The compares take WINDOW_LENGTH as it is and the count plus one and plus two from
    // registers of their own, so that no carry chain runs ahead of a compare. The last
    // window is the one whose count reaches window_length - 1: counted >= length - 1 is
    // counted + 1 >= length, and counted + 1 >= length - 1 is counted + 2 >= length
    // unless counted + 1 wraps. A length of 0 or 1 ends every window.
    reg [32:0] counted_plus_one;
    reg [32:0] counted_plus_two;

    wire short_window = (window_length[31:1] == 31'd0);
    wire counted_full = &counted;
    wire final_if_held = short_window | (counted_plus_one >= {1'b0, window_length});
    wire final_if_counted = short_window | (~counted_full & (counted_plus_two >= {1'b0, window_length}));
    wire first_if_held = (counted == 32'd0);

`ifndef SYNTHESIS
    // The count's copies hold the count plus one and plus two, once reset has acted
    reg copies_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            copies_reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && copies_reset_seen) begin
            counted_copies_hold: assert (counted_plus_one == {1'b0, counted} + 33'd1
                                         && counted_plus_two == {1'b0, counted} + 33'd2);
        end
    end
`endif

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted <= 32'd0;
            counted_plus_one <= 33'd1;
            counted_plus_two <= 33'd2;
            first_window <= 1'b1;
            final_window <= 1'b0;
        end else begin
            if (state == CLEAR) begin
                counted <= 32'd0;
                counted_plus_one <= 33'd1;
                counted_plus_two <= 33'd2;
            end else if (count_now) begin
                counted <= counted + 32'd1;
                counted_plus_one <= counted_full ? 33'd1 : counted_plus_one + 33'd1;
                counted_plus_two <= counted_full ? 33'd2 : counted_plus_two + 33'd1;
            end

            if (state == CLEAR) begin
                first_window <= 1'b1;
                final_window <= short_window;
            end else if (count_now) begin
                first_window <= counted_full;
                final_window <= final_if_counted;
            end else begin
                first_window <= first_if_held;
                final_window <= final_if_held;
            end
        end
    end

    // Results ready, set wins over a clear in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else if (scan_finish) begin
            ready <= 1'b1;
        end else if (results_ready_clear) begin
            ready <= 1'b0;
        end
    end

    // Window and overrun counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished_windows <= 32'd0;
            overrun_windows <= 32'd0;
        end else begin
            if (scan_finish) begin
                finished_windows <= finished_windows + 32'd1;
            end
            if (overrun) begin
                overrun_windows <= overrun_windows + 32'd1;
            end
        end
    end

    // Scan pipeline: SRAM read, pin register, compare
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_fetch <= 1'b0;
            scan_compare <= 1'b0;
            scan_fetch_last <= 1'b0;
            scan_done <= 1'b0;
            compare_bin <= 8'd0;
        end else begin
            scan_fetch <= scan_issue & ~state_change;
            scan_compare <= scan_fetch & ~state_change;
            scan_fetch_last <= scan_issue & (access_index[7:0] == 8'd255) & ~state_change;
            scan_done <= scan_fetch_last & ~state_change;

            if (state != SCAN) begin
                compare_bin <= 8'd0;
            end else if (scan_compare) begin
                compare_bin <= compare_bin + 8'd1;
            end
        end
    end

    // Maxima, largest count and lowest bin among equals
    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            reg [31:0] running_count;
            reg [7:0] running_bin;
            reg [31:0] maximum_count;
            reg [7:0] maximum_bin;

            wire [31:0] lane_count = lane_data[32*k+31:32*k];
            wire larger = scan_compare & ((compare_bin == 8'd0) | (lane_count > running_count));
            wire [31:0] candidate_count = larger ? lane_count : running_count;
            wire [7:0] candidate_bin = larger ? compare_bin : running_bin;

            always @(posedge clk) begin
                if (scan_compare) begin
                    running_count <= candidate_count;
                    running_bin <= candidate_bin;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    maximum_count <= 32'd0;
                    maximum_bin <= 8'd0;
                end else if (scan_finish) begin
                    maximum_count <= candidate_count;
                    maximum_bin <= candidate_bin;
                end
            end

            assign max_count[32*k+31:32*k] = maximum_count;
            assign max_bin[8*k+7:8*k] = maximum_bin;
        end
    endgenerate

    // Bin reads: one cycle for the clock, then SRAM read, pin register, response
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_pending <= 1'b0;
            bin_issue <= 1'b0;
            bin_fetch <= 1'b0;
            bin_ready <= 1'b0;
            bin_lane <= 3'd0;
        end else begin
            if (bin_accept) begin
                bin_pending <= 1'b1;
                bin_lane <= bin_read_address[10:8];
            end else if (settled) begin
                bin_pending <= 1'b0;
            end
            bin_issue <= bin_pending & settled;
            bin_fetch <= bin_issue;
            bin_ready <= bin_fetch;
        end
    end

    // Bin read response, all ones at once outside idle
    wire bin_busy = bin_read_request & (state != IDLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_done <= 1'b0;
        end else begin
            response_done <= bin_ready | bin_busy;
        end
    end

    always @(posedge clk) begin
        if (bin_busy) begin
            response_data <= 32'hFFFFFFFF;
        end else if (bin_ready) begin
            response_data <= lane_data[32*bin_lane+:32];
        end
    end

    genvar j;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_read_enable
            assign read_enable[j] = scan_issue | (bin_issue & (bin_lane == j));
        end
    endgenerate

    // Outputs
    assign results_ready = ready;
    assign histogram_busy = (state != IDLE);
    assign window_active = (state == COUNT) | (state == SCAN);
    assign window_count = finished_windows;
    assign overrun_count = overrun_windows;
    assign bin_read_done = response_done;
    assign bin_read_data = response_data;
    assign clock_request = histogram_busy | bin_pending | bin_issue | bin_fetch;

endmodule
