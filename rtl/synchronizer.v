// Flip-flop synchronizer for one level signal, with a synchronous clear
module synchronizer #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire clear,
    input  wire data_in,
    output wire data_out
);

    reg [STAGES-1:0] chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= {STAGES{1'b0}};
        end else if (clear) begin
            chain <= {STAGES{1'b0}};
        end else begin
            chain <= {chain[STAGES-2:0], data_in};
        end
    end

    assign data_out = chain[STAGES-1];

endmodule
