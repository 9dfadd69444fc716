// Register port. The host's four-phase handshake on cfg_clk is carried into the compute
// domain as one request level and back as one acknowledge level, each through a
// synchronizer. Address and data are held on the configuration side while the request
// is up and taken into the compute domain once the request has been synchronized, and
// the response comes back the same way. The inner handshake completes on its own, so the
// acknowledge to the host is held until cfg_req falls and no request is performed twice.
// Each side clears its handshake while it sees the other domain in reset, so no request
// or acknowledge outlives the logic behind it.
module register_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    input  wire        clk,
    input  wire        rst_n,
    output wire        access_pending,
    output wire        request_start,
    output wire [15:0] request_address,
    output reg         access_valid,
    output reg         access_busy,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_write_data,
    input  wire        response_valid,
    input  wire [31:0] response_data
);

    // Compute reset as seen on cfg_clk
    wire compute_ready;

    synchronizer #(
        .STAGES(3)
    ) u_compute_reset_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .clear(1'b0),
        .data_in(rst_n),
        .data_out(compute_ready)
    );

    // Acknowledge from the compute side
    reg  acknowledge_level;
    wire acknowledge_seen;

    synchronizer #(
        .STAGES(2)
    ) u_acknowledge_sync (
        .clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .clear(!compute_ready),
        .data_in(acknowledge_level),
        .data_out(acknowledge_seen)
    );

    // Request level and acknowledge to the host
    //
    // The request level falls as soon as the acknowledge is seen, and cfg_ack then waits
    // for the host. A compute reset drops only a request that is not yet acknowledged,
    // and that request is taken again once the compute domain is out of reset.
    reg  request_level;
    wire take_request = compute_ready && cfg_req && !request_level && !cfg_ack && !acknowledge_seen;
    wire request_done = request_level && acknowledge_seen;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request_level <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            request_level <= compute_ready && (take_request || (request_level && !acknowledge_seen));
            cfg_ack <= cfg_req && (cfg_ack || request_done);
        end
    end

    // Held request
    reg        held_write;
    reg [15:0] held_address;
    reg [31:0] held_write_data;

    always @(posedge cfg_clk) begin
        if (take_request) begin
            held_write <= cfg_write;
            held_address <= cfg_addr;
            held_write_data <= cfg_wdata;
        end
    end

    // Read data to the host
    reg [31:0] held_response;

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_rdata <= 32'd0;
        end else if (request_done) begin
            cfg_rdata <= held_response;
        end
    end

    // Configuration reset as seen on clk
    wire configuration_ready;

    synchronizer #(
        .STAGES(3)
    ) u_configuration_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .clear(1'b0),
        .data_in(cfg_rst_n),
        .data_out(configuration_ready)
    );

    // Request from the configuration side
    wire request_seen;

    synchronizer #(
        .STAGES(2)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .clear(!configuration_ready),
        .data_in(request_level),
        .data_out(request_seen)
    );

    // Access strobe, busy until the response, acknowledge level
    wire start_access = request_seen && !access_busy && !acknowledge_level;
    wire finish_access = access_busy && response_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_busy <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            access_valid <= start_access;
            access_busy <= start_access || (access_busy && !response_valid);
            acknowledge_level <= request_seen && (acknowledge_level || finish_access);
        end
    end

    assign access_pending = request_seen || access_busy;
    assign request_start = start_access;
    assign request_address = held_address;

    // Access taken into the compute domain
    always @(posedge clk) begin
        if (start_access) begin
            access_write <= held_write;
            access_address <= held_address;
            access_write_data <= held_write_data;
        end
    end

    // Response held for the configuration side
    // A write loads zero rather than the bank's response, whose read paths are
    // timed as a multicycle of two and have not settled in a write's cycle.
    always @(posedge clk) begin
        if (finish_access) begin
            held_response <= access_write ? 32'd0 : response_data;
        end
    end

endmodule
