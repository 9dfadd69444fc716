// Stage 5: corrected windows to the conditioner
module output_register (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] window,
    input  wire        window_valid,

    output reg  [63:0] cs_data,
    output reg         cs_valid
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_data  <= 64'd0;
            cs_valid <= 1'b0;
        end else begin
            cs_data  <= window;
            cs_valid <= window_valid;
        end
    end

endmodule
