// Reset synchronizer: asynchronous assertion, release after three clock edges
module reset_synchronizer (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg [2:0] chain;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            chain <= 3'b000;
        end else begin
            chain <= {chain[1:0], 1'b1};
        end
    end

    // Scan drives the reset pin directly, so the chain is bypassed in test mode
    assign rst_out_n = test_mode ? rst_in_n : chain[2];

endmodule
