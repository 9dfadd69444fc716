// Simulation model of the kit's clock gate cell, which Yosys cannot take from
// the Liberty (its latch is a state table). The latch is open while CLK is low.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
