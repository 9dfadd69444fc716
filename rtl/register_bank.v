// Register bank. Accesses arrive from the register port as a one-cycle strobe with a held
// address, and each is answered by one response cycle. A write answers in the cycle of the
// strobe. A register or result read answers one cycle later, and bin and snapshot reads
// answer when their unit returns the data.
module register_bank (
    input  wire         clk,
    input  wire         rst_n,

    // Register port
    input  wire         request_start,
    input  wire [15:0]  request_address,
    input  wire         access_valid,
    input  wire         access_busy,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    input  wire [31:0]  access_write_data,
    output wire         response_valid,
    output reg  [31:0]  response_data,

    // Clock requests
    output wire         front_end_access,
    output wire         histogram_access,
    output wire         snapshot_access,

    // Window controller and histograms
    output reg          continuous,
    output reg  [31:0]  window_length,
    output wire         window_start,
    output wire         window_abort,
    output wire         results_ready_clear,
    input  wire         results_ready,
    input  wire         histogram_busy,
    input  wire         window_active,
    input  wire [31:0]  window_count,
    input  wire [31:0]  overrun_count,
    input  wire [255:0] max_count,
    input  wire [63:0]  max_bin,
    output wire         bin_read_request,
    output wire [10:0]  bin_read_address,
    input  wire         bin_read_done,
    input  wire [31:0]  bin_read_data,

    // Snapshot buffers
    output wire         snapshot_start,
    input  wire         snapshot_recording,
    input  wire         snapshot_buffer,
    input  wire         snapshot_done0,
    input  wire         snapshot_done1,
    input  wire [15:0]  snapshot_gaps0,
    input  wire [15:0]  snapshot_gaps1,
    output wire         snapshot_read_request,
    output wire [8:0]   snapshot_read_address,
    input  wire         snapshot_read_done,
    input  wire [63:0]  snapshot_read_data,

    // Offset and gain loops
    output reg          offset_enable,
    output reg          gain_enable,
    output reg  [7:1]   freeze,
    output reg  [3:0]   offset_shift,
    output reg  [3:0]   gain_shift,
    output wire [7:0]   offset_write,
    output wire [7:0]   gain_write,
    input  wire [95:0]  offset,
    input  wire [95:0]  gain,

    // Skew loop
    output reg          skew_enable,
    output reg  [3:0]   log2_period,
    output reg  [15:0]  skew_threshold,
    output wire [7:0]   trim_write,
    input  wire [47:0]  trim,

    // Tiles
    output reg  [2:0]   result_select,
    input  wire [175:0] tile_results
);

    localparam [31:0] BLOCK_ID = 32'h45534D01;

    // Address decode
    // Each hit is decoded from the held request address and registered as the access
    // starts, the same edge that takes the address, so the clock requests to the root
    // gates come from registers and not from the decode.
    wire [15:0] address = access_address;
    wire        write_access = access_valid && access_write;
    wire        read_access = access_valid && !access_write;

    reg control_hit;
    reg command_hit;
    reg status_hit;
    reg window_length_hit;
    reg lms_control_hit;
    reg skew_control_hit;
    reg skew_threshold_hit;
    reg offset_hit;
    reg gain_hit;
    reg trim_hit;
    reg result_hit;
    reg bin_hit;
    reg snapshot_hit;
    reg max_count_hit;
    reg max_bin_hit;
    reg id_hit;
    reg window_count_hit;
    reg overrun_count_hit;
    reg snapshot_gaps0_hit;
    reg snapshot_gaps1_hit;
    reg [7:0] lane_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_hit <= 1'b0;
            command_hit <= 1'b0;
            status_hit <= 1'b0;
            window_length_hit <= 1'b0;
            lms_control_hit <= 1'b0;
            skew_control_hit <= 1'b0;
            skew_threshold_hit <= 1'b0;
            offset_hit <= 1'b0;
            gain_hit <= 1'b0;
            trim_hit <= 1'b0;
            result_hit <= 1'b0;
            bin_hit <= 1'b0;
            snapshot_hit <= 1'b0;
            max_count_hit <= 1'b0;
            max_bin_hit <= 1'b0;
            id_hit <= 1'b0;
            window_count_hit <= 1'b0;
            overrun_count_hit <= 1'b0;
            snapshot_gaps0_hit <= 1'b0;
            snapshot_gaps1_hit <= 1'b0;
            lane_hit <= 8'd0;
        end else if (request_start) begin
            control_hit <= request_address == 16'h0001;
            command_hit <= request_address == 16'h0002;
            status_hit <= request_address == 16'h0003;
            window_length_hit <= request_address == 16'h0004;
            lms_control_hit <= request_address == 16'h0010;
            skew_control_hit <= request_address == 16'h0011;
            skew_threshold_hit <= request_address == 16'h0012;
            offset_hit <= request_address[15:3] == 13'h0004;
            gain_hit <= request_address[15:3] == 13'h0005;
            trim_hit <= request_address[15:3] == 13'h0006;
            result_hit <= request_address[15:8] == 8'h01;
            bin_hit <= request_address[15:11] == 5'b00010;
            snapshot_hit <= request_address[15:10] == 6'b001000;
            max_count_hit <= request_address[15:3] == 13'h0008;
            max_bin_hit <= request_address[15:3] == 13'h0009;
            id_hit <= request_address == 16'h0000;
            window_count_hit <= request_address == 16'h0005;
            overrun_count_hit <= request_address == 16'h0006;
            snapshot_gaps0_hit <= request_address == 16'h0007;
            snapshot_gaps1_hit <= request_address == 16'h0008;
            lane_hit <= 8'd1 << request_address[2:0];
        end
    end

    // Clock requests of the groups
    // Loop settings are copied into the loops on their own clock, so their writes open the front end too
    wire loop_setting_hit = lms_control_hit || skew_control_hit || skew_threshold_hit;

    assign front_end_access = access_busy && access_write && (offset_hit || gain_hit || trim_hit || loop_setting_hit);
    assign histogram_access = access_busy && bin_hit;
    assign snapshot_access = access_busy && (snapshot_hit || (access_write && command_hit && access_write_data[2]));

    // Control registers. Lane 0's freeze bit has no effect but reads back as written.
    reg freeze_reference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            continuous <= 1'b0;
            window_length <= 32'h00010000;
            offset_enable <= 1'b0;
            gain_enable <= 1'b0;
            freeze_reference <= 1'b0;
            freeze <= 7'd0;
            offset_shift <= 4'd0;
            gain_shift <= 4'd0;
            skew_enable <= 1'b0;
            log2_period <= 4'd0;
            skew_threshold <= 16'd0;
        end else if (write_access) begin
            if (control_hit) begin
                continuous <= access_write_data[0];
            end

            if (window_length_hit) begin
                window_length <= access_write_data;
            end

            if (lms_control_hit) begin
                offset_enable <= access_write_data[0];
                gain_enable <= access_write_data[1];
                freeze_reference <= access_write_data[8];
                freeze <= access_write_data[15:9];
                offset_shift <= access_write_data[19:16];
                gain_shift <= access_write_data[23:20];
            end

            if (skew_control_hit) begin
                skew_enable <= access_write_data[0];
                log2_period <= access_write_data[7:4];
            end

            if (skew_threshold_hit) begin
                skew_threshold <= access_write_data[15:0];
            end
        end
    end

    // Commands and write strobes
    wire command_write = write_access && command_hit;

    assign window_start = command_write && access_write_data[0];
    assign window_abort = command_write && access_write_data[1];
    assign snapshot_start = command_write && access_write_data[2];
    assign results_ready_clear = write_access && status_hit && access_write_data[0];

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane_write
            assign offset_write[k] = write_access && offset_hit && (address[2:0] == k);
            assign gain_write[k] = write_access && gain_hit && (address[2:0] == k);
            assign trim_write[k] = write_access && trim_hit && (address[2:0] == k);
        end
    endgenerate

    // Result read: the lag is selected as the access starts, from the held request
    // address, and the tile's result is taken two edges later as the response of a
    // RESULT_LO read. No access starts while one is under way, so the select holds over
    // both cycles: the SDC gives the paths from the select to the response a multicycle
    // of two (the select's round trip through the farthest tile), and the assertion
    // below holds every bench run to it.
    wire [6:0] request_lag = request_address[7:1];
    wire       result_low_read = read_access && result_hit && !address[0];

    reg        result_pending;
    reg        result_present;
    reg [1:0]  result_tile;
    reg [11:0] result_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_pending <= 1'b0;
            result_present <= 1'b0;
            result_tile <= 2'd0;
            result_select <= 3'd0;
        end else begin
            result_pending <= result_low_read;
            if (request_start) begin
                result_present <= request_lag < 7'd16;
                result_tile <= request_lag[3:2];
                result_select <= {1'b0, request_lag[1:0]};
            end
        end
    end

`ifndef SYNTHESIS
    // Multicycle of two from the result select to the response: the select has not
    // changed at the edge before any edge that takes a result, once reset has acted.
    reg       select_reset_seen = 1'b0;
    reg [5:0] select_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        select_before <= {result_present, result_tile, result_select};
        if (rst_n && select_reset_seen && result_pending) begin
            result_select_holds: assert ({result_present, result_tile, result_select} == select_before);
        end
    end
`endif

    wire [43:0] selected_result = tile_results[44*result_tile +: 44];
    wire [43:0] result_value = result_present ? selected_result : 44'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_high <= 12'd0;
        end else if (result_pending) begin
            result_high <= result_value[43:32];
        end
    end

    // Bin read
    assign bin_read_request = read_access && bin_hit;
    assign bin_read_address = address[10:0];

    // Snapshot read: the low word captures the high word
    wire snapshot_low_read = read_access && snapshot_hit && !address[0];

    reg [31:0] snapshot_high;

    assign snapshot_read_request = snapshot_low_read;
    assign snapshot_read_address = address[9:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_high <= 32'd0;
        end else if (snapshot_read_done) begin
            snapshot_high <= snapshot_read_data[63:32];
        end
    end

    // Register read
    // The hits are one-hot, since they are decoded from one address, so the read is an
    // AND-OR of the registered hits and the registered lane select, with no priority
    // chain and no address compare after the clock edge.
    function [31:0] lane_word;
        input [255:0] words;
        input [7:0]   select;
        integer l;
        begin
            lane_word = 32'd0;
            for (l = 0; l < 8; l = l + 1) begin
                lane_word = lane_word | ({32{select[l]}} & words[32*l +: 32]);
            end
        end
    endfunction

    wire [255:0] offset_words;
    wire [255:0] gain_words;
    wire [255:0] trim_words;
    wire [255:0] max_bin_words;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_lane_read
            assign offset_words[32*k +: 32] = {20'd0, offset[12*k +: 12]};
            assign gain_words[32*k +: 32] = {20'd0, gain[12*k +: 12]};
            assign trim_words[32*k +: 32] = {26'd0, trim[6*k +: 6]};
            assign max_bin_words[32*k +: 32] = {24'd0, max_bin[8*k +: 8]};
        end
    endgenerate

    wire [31:0] register_value =
          ({32{id_hit}} & BLOCK_ID)
        | ({32{control_hit}} & {31'd0, continuous})
        | ({32{status_hit}} & {25'd0, snapshot_done1, snapshot_done0, snapshot_buffer, snapshot_recording,
                                window_active, histogram_busy, results_ready})
        | ({32{window_length_hit}} & window_length)
        | ({32{window_count_hit}} & window_count)
        | ({32{overrun_count_hit}} & overrun_count)
        | ({32{snapshot_gaps0_hit}} & {16'd0, snapshot_gaps0})
        | ({32{snapshot_gaps1_hit}} & {16'd0, snapshot_gaps1})
        | ({32{lms_control_hit}} & {8'd0, gain_shift, offset_shift, freeze, freeze_reference, 6'd0, gain_enable,
                                    offset_enable})
        | ({32{skew_control_hit}} & {24'd0, log2_period, 3'd0, skew_enable})
        | ({32{skew_threshold_hit}} & {16'd0, skew_threshold})
        | ({32{offset_hit}} & lane_word(offset_words, lane_hit))
        | ({32{gain_hit}} & lane_word(gain_words, lane_hit))
        | ({32{trim_hit}} & lane_word(trim_words, lane_hit))
        | ({32{max_count_hit}} & lane_word(max_count, lane_hit))
        | ({32{max_bin_hit}} & lane_word(max_bin_words, lane_hit))
        | ({32{result_hit & address[0]}} & {{20{result_high[11]}}, result_high})
        | ({32{snapshot_hit & address[0]}} & snapshot_high);

    // Response
    // A register read answers two edges after its hits were taken, a cycle after the
    // strobe, and the register port loads zero as a write's response. No access starts while
    // one is under way, so the hits hold over both cycles: the SDC gives the paths from
    // the hits to the response a multicycle of two (the read gathers from across the die),
    // and the assertion register_hits_hold below holds every bench run to it.
    wire waits_for_unit = result_low_read || bin_read_request || snapshot_low_read;
    wire register_read = read_access && !waits_for_unit;

    reg register_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_pending <= 1'b0;
        end else begin
            register_pending <= register_read;
        end
    end

    assign response_valid = write_access || register_pending || result_pending || bin_read_done || snapshot_read_done;

`ifndef SYNTHESIS
    // Multicycle of two from the hits to a register read's response
    wire [26:0] read_select = {id_hit, control_hit, status_hit, window_length_hit, window_count_hit,
                               overrun_count_hit, snapshot_gaps0_hit, snapshot_gaps1_hit, lms_control_hit,
                               skew_control_hit, skew_threshold_hit, offset_hit, gain_hit, trim_hit,
                               max_count_hit, max_bin_hit, result_hit, snapshot_hit, lane_hit, address[0]};
    reg  [26:0] read_select_before;

    wire register_value_taken = access_busy && response_valid && !access_write && !result_pending
                                && !bin_read_done && !snapshot_read_done;

    always @(posedge clk) begin
        read_select_before <= read_select;
        if (rst_n && select_reset_seen && register_value_taken) begin
            register_hits_hold: assert (read_select == read_select_before);
        end
    end
`endif

    always @(*) begin
        response_data = 32'd0;
        if (result_pending) begin
            response_data = result_value[31:0];
        end else if (bin_read_done) begin
            response_data = bin_read_data;
        end else if (snapshot_read_done) begin
            response_data = snapshot_read_data[31:0];
        end else begin
            response_data = register_value;
        end
    end

endmodule
