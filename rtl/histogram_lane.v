// One lane's histogram on a two-port SRAM. A counted sample reads its bin on port A, the
// data is registered at the SRAM pin edge, the incremented count is registered one cycle
// later and written on port B one cycle after that. A write lands three edges after its read,
// so the count is taken from the three samples ahead, nearest first, when they hit the same bin.
module histogram_lane (
    input  wire        clk,
    input  wire        rst_n,

    // corrected sample from stage 4
    input  wire [7:0]  sample,
    input  wire        count_enable,

    // clear, scan and bin read access from the window controller
    input  wire        clear_write,
    input  wire        read_enable,
    input  wire [7:0]  access_bin,

    output wire [31:0] read_data
);

    // Port A
    wire [7:0] sample_bin = sample ^ 8'h80;
    wire port_a_enable = count_enable | read_enable;
    wire [7:0] port_a_address = read_enable ? access_bin : sample_bin;
    wire [31:0] port_a_data;

    // Pipeline flags
    reg lookup_valid;
    reg data_valid;
    reg write_valid;
    reg older_valid;

    // Pipeline bins and counts
    reg [7:0] lookup_bin;
    reg [7:0] data_bin;
    reg [31:0] pin_data;
    reg [7:0] write_bin;
    reg [31:0] write_count;
    reg [7:0] older_bin;
    reg [31:0] older_next;
    reg [31:0] oldest_next;

    // Bin matches are found one stage early, against the samples that will be one, two and
    // three places ahead when the read data arrives, to keep the compare off the increment.
    reg write_match;
    reg older_match;
    reg oldest_match;

    // Forwarding, nearest first. The two older entries keep their count plus one, so the
    // only increments in this cycle start straight from registers.
    wire [31:0] pin_next = pin_data + 32'd1;
    wire [31:0] write_next = write_count + 32'd1;
    reg [31:0] count_next;

    always @(*) begin
        if (write_match) begin
            count_next = write_next;
        end else if (older_match) begin
            count_next = older_next;
        end else if (oldest_match) begin
            count_next = oldest_next;
        end else begin
            count_next = pin_next;
        end
    end

    // Valid bits and matches, flushed by every clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            data_valid <= 1'b0;
            write_valid <= 1'b0;
            older_valid <= 1'b0;
            write_match <= 1'b0;
            older_match <= 1'b0;
            oldest_match <= 1'b0;
        end else if (clear_write) begin
            lookup_valid <= 1'b0;
            data_valid <= 1'b0;
            write_valid <= 1'b0;
            older_valid <= 1'b0;
            write_match <= 1'b0;
            older_match <= 1'b0;
            oldest_match <= 1'b0;
        end else begin
            lookup_valid <= count_enable;
            data_valid <= lookup_valid;
            write_valid <= data_valid;
            older_valid <= write_valid;
            write_match <= data_valid & (data_bin == lookup_bin);
            older_match <= write_valid & (write_bin == lookup_bin);
            oldest_match <= older_valid & (older_bin == lookup_bin);
        end
    end

    // Data path
    always @(posedge clk) begin
        lookup_bin <= sample_bin;
        data_bin <= lookup_bin;
        pin_data <= port_a_data;
        write_bin <= data_bin;
        write_count <= count_next;
        older_bin <= write_bin;
        older_next <= write_next;
        oldest_next <= older_next;
    end

    // Port B writes the count, or zero while clearing
    wire port_b_enable = clear_write | write_valid;
    wire [7:0] port_b_address = clear_write ? access_bin : write_bin;
    wire [31:0] port_b_data = clear_write ? 32'd0 : write_count;

    sram_2p_256x32 u_sram (
        .clk(clk),
        .read_enable(port_a_enable),
        .read_address(port_a_address),
        .read_data(port_a_data),
        .write_enable(port_b_enable),
        .write_address(port_b_address),
        .write_data(port_b_data)
    );

    assign read_data = pin_data;

endmodule
