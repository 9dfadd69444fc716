// Root clock gates. The stream groups open while stage 1 holds a valid window and for a
// fixed drain count after it, so the last window leaves every pipeline before its clock
// stops. Register accesses, clears, scans and snapshot captures hold their groups open.
// Every gate is also open during reset, so the gated registers take their reset values on
// a clock edge even where a simulator starts the reset without an edge.
module clock_control (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,

    input  wire input_valid,
    input  wire bank_request,
    input  wire front_end_access,
    input  wire histogram_access,
    input  wire histogram_request,
    input  wire snapshot_access,
    input  wire snapshot_request,

    output wire front_end_clk,
    output wire histogram_clk,
    output wire snapshot_clk,
    output wire bank_clk,
    output wire [3:0] tile_clk
);

    localparam GROUP_DRAIN = 5'd16;
    localparam TILE_DRAIN = 6'd32;

    // Reset and drain counters
    reg       in_reset;
    reg [4:0] group_drain;
    reg [5:0] tile_drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
            group_drain <= 5'd0;
            tile_drain <= 6'd0;
        end else begin
            in_reset <= 1'b0;

            // A loop setting reaches its copy in the loops a few edges after the write,
            // so a front-end write keeps the groups running for a full drain too.
            if (input_valid || front_end_access) begin
                group_drain <= GROUP_DRAIN;
            end else if (group_drain != 5'd0) begin
                group_drain <= group_drain - 5'd1;
            end

            if (input_valid) begin
                tile_drain <= TILE_DRAIN;
            end else if (tile_drain != 6'd0) begin
                tile_drain <= tile_drain - 6'd1;
            end
        end
    end

    // Enables
    wire group_active = in_reset || input_valid || (group_drain != 5'd0);
    wire tile_active = in_reset || input_valid || (tile_drain != 6'd0);
    wire front_end_enable = group_active || front_end_access;
    wire histogram_enable = group_active || histogram_access || histogram_request;
    wire snapshot_enable = in_reset || snapshot_access || snapshot_request;
    wire bank_enable = in_reset || bank_request;

    // Gates
    clock_gate u_front_end_gate (
        .clk(clk),
        .enable(front_end_enable),
        .test_enable(test_mode),
        .gated_clk(front_end_clk)
    );

    clock_gate u_histogram_gate (
        .clk(clk),
        .enable(histogram_enable),
        .test_enable(test_mode),
        .gated_clk(histogram_clk)
    );

    clock_gate u_snapshot_gate (
        .clk(clk),
        .enable(snapshot_enable),
        .test_enable(test_mode),
        .gated_clk(snapshot_clk)
    );

    clock_gate u_bank_gate (
        .clk(clk),
        .enable(bank_enable),
        .test_enable(test_mode),
        .gated_clk(bank_clk)
    );

    clock_gate u_tile0_gate (
        .clk(clk),
        .enable(tile_active),
        .test_enable(test_mode),
        .gated_clk(tile_clk[0])
    );

    clock_gate u_tile1_gate (
        .clk(clk),
        .enable(tile_active),
        .test_enable(test_mode),
        .gated_clk(tile_clk[1])
    );

    clock_gate u_tile2_gate (
        .clk(clk),
        .enable(tile_active),
        .test_enable(test_mode),
        .gated_clk(tile_clk[2])
    );

    clock_gate u_tile3_gate (
        .clk(clk),
        .enable(tile_active),
        .test_enable(test_mode),
        .gated_clk(tile_clk[3])
    );

endmodule
