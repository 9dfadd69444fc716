// Stage 1: ADC samples on the free clock
module input_register (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] adc_data,
    input  wire        adc_valid,

    output reg  [63:0] sample,
    output reg         sample_valid
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample       <= 64'd0;
            sample_valid <= 1'b0;
        end else begin
            sample       <= adc_data;
            sample_valid <= adc_valid;
        end
    end

endmodule
