// Two snapshot buffers that take turns. A snapshot command starts a capture of the next 256
// valid windows from stage 4 into the next buffer and counts the invalid cycles between the
// first and the last of them. The other buffer can be read meanwhile, and a read of the buffer
// that is recording returns 0.
module snapshot_buffer (
    input  wire        clk,
    input  wire        rst_n,

    // stage 4
    input  wire [63:0] window,
    input  wire        window_valid,

    // register bank
    input  wire        snapshot_start,
    output wire        recording,
    output wire        current_buffer,
    output wire        done0,
    output wire        done1,
    output wire [15:0] gaps0,
    output wire [15:0] gaps1,

    input  wire        read_request,
    input  wire [8:0]  read_address,
    output wire        read_done,
    output wire [63:0] read_data,

    output wire        clock_request
);

    reg active;
    reg buffer;
    reg captured;
    reg [7:0] entry;
    reg done_flag0;
    reg done_flag1;
    reg [15:0] gap_count0;
    reg [15:0] gap_count1;

    // Capture
    wire capture_begin = snapshot_start & ~active;
    wire capture_write = active & window_valid;
    wire capture_end = capture_write & (entry == 8'd255);
    wire capture_gap = active & ~window_valid & (entry != 8'd0);
    wire next_buffer = captured & ~buffer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            buffer <= 1'b0;
            captured <= 1'b0;
            entry <= 8'd0;
        end else if (capture_begin) begin
            active <= 1'b1;
            buffer <= next_buffer;
            captured <= 1'b1;
            entry <= 8'd0;
        end else begin
            if (capture_end) begin
                active <= 1'b0;
            end
            if (capture_write) begin
                entry <= entry + 8'd1;
            end
        end
    end

    // Done flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_flag0 <= 1'b0;
            done_flag1 <= 1'b0;
        end else if (capture_begin) begin
            if (next_buffer) begin
                done_flag1 <= 1'b0;
            end else begin
                done_flag0 <= 1'b0;
            end
        end else if (capture_end) begin
            if (buffer) begin
                done_flag1 <= 1'b1;
            end else begin
                done_flag0 <= 1'b1;
            end
        end
    end

    // Gap counters, saturating
    wire [15:0] gap_count = buffer ? gap_count1 : gap_count0;
    wire gap_step = capture_gap & (gap_count != 16'hFFFF);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_count0 <= 16'd0;
            gap_count1 <= 16'd0;
        end else if (capture_begin) begin
            if (next_buffer) begin
                gap_count1 <= 16'd0;
            end else begin
                gap_count0 <= 16'd0;
            end
        end else if (gap_step) begin
            if (buffer) begin
                gap_count1 <= gap_count1 + 16'd1;
            end else begin
                gap_count0 <= gap_count0 + 16'd1;
            end
        end
    end

    // Reads: the recording buffer answers 0 at once, the other one after its SRAM
    wire read_buffer = read_address[8];
    wire read_blocked = active & (read_buffer == buffer);

    reg read_issue;
    reg read_fetch;
    reg read_zero;
    reg response_done;
    reg response_buffer;
    reg [7:0] read_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issue <= 1'b0;
            read_fetch <= 1'b0;
            read_zero <= 1'b0;
            response_done <= 1'b0;
        end else begin
            read_issue <= read_request & ~read_blocked;
            read_fetch <= read_issue;
            read_zero <= read_request & read_blocked;
            response_done <= read_fetch | (read_request & read_blocked);
        end
    end

    always @(posedge clk) begin
        if (read_request) begin
            response_buffer <= read_buffer;
            read_entry <= read_address[7:0];
        end
    end

    // SRAMs, each with its read data registered at its pin edge
    wire [127:0] pin_data;
    genvar m;

    generate
        for (m = 0; m < 2; m = m + 1) begin : g_sram
            wire write_here = capture_write & (buffer == m);
            wire read_here = read_issue & (response_buffer == m);
            wire [63:0] sram_data;
            reg [63:0] pin_register;

            sram_1p_256x64 u_sram (
                .clk(clk),
                .enable(write_here | read_here),
                .write_enable(write_here),
                .address(write_here ? entry : read_entry),
                .write_data(window),
                .read_data(sram_data)
            );

            always @(posedge clk) begin
                pin_register <= sram_data;
            end

            assign pin_data[64*m+63:64*m] = pin_register;
        end
    endgenerate

    // Outputs
    assign recording = active;
    assign current_buffer = buffer;
    assign done0 = done_flag0;
    assign done1 = done_flag1;
    assign gaps0 = gap_count0;
    assign gaps1 = gap_count1;
    assign read_done = response_done;
    assign read_data = read_zero ? 64'd0 : (response_buffer ? pin_data[127:64] : pin_data[63:0]);
    assign clock_request = snapshot_start | active | read_request | read_issue | read_fetch | response_done;

endmodule
