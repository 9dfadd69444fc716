// Sign-sign LMS loops that hold lanes 1 to 7 to lane 0. On each valid window in stage 4, the
// offset integrator of a lane steps by 2^offset_shift toward the sign of its difference from
// lane 0, and its gain integrator by 2^gain_shift toward lane 0's magnitude. The integrators
// keep eight bits below the applied values and clamp at their ends, and a write wins over a step.
module lms_loop (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] window,
    input  wire        window_valid,

    input  wire        offset_enable,
    input  wire        gain_enable,
    input  wire [7:1]  freeze,
    input  wire [3:0]  offset_shift,
    input  wire [3:0]  gain_shift,

    input  wire [7:0]  offset_write,
    input  wire [7:0]  gain_write,
    input  wire [11:0] write_data,

    output wire [95:0] offset,
    output wire [95:0] gain
);

    // Reference lane
    reg [11:0] reference_offset;
    reg [11:0] reference_gain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_offset <= 12'h000;
        end else if (offset_write[0]) begin
            reference_offset <= write_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_gain <= 12'h800;
        end else if (gain_write[0]) begin
            reference_gain <= write_data;
        end
    end

    assign offset[11:0] = reference_offset;
    assign gain[11:0] = reference_gain;

    // Reference sample and magnitude
    wire signed [7:0] reference = window[7:0];
    wire        [7:0] reference_magnitude = reference[7] ? 8'd0 - reference : reference;

    // Loop settings
    // The loops work from a copy of their settings taken here, because the register bank sits
    // across the die. A write therefore reaches the loops one edge later, still within its access.
    // Each step size is kept as the mask of the integrator bits at and above its shift.
    reg        offset_active;
    reg        gain_active;
    reg [7:1]  lane_frozen;
    reg [15:0] offset_step_mask;
    reg [15:0] gain_step_mask;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_active    <= 1'b0;
            gain_active      <= 1'b0;
            lane_frozen      <= 7'd0;
            offset_step_mask <= 16'hFFFF;
            gain_step_mask   <= 16'hFFFF;
        end else begin
            offset_active    <= offset_enable;
            gain_active      <= gain_enable;
            lane_frozen      <= freeze;
            offset_step_mask <= 16'hFFFF << offset_shift;
            gain_step_mask   <= 16'hFFFF << gain_shift;
        end
    end

    // Bits flipped by a step
    // Adding 2^shift flips the bits from bit shift up to its first zero, and subtracting flips
    // them up to its first one. A bit flips when all the bits between it and bit shift are
    // ones (or zeros), so each flip is an AND tree rather than a stage of a 20-bit carry chain.
    // This keeps the step, the clamp and the window's selection within one cycle.
    wire [19:0] offset_mask = {4'hF, offset_step_mask};
    wire [19:0] gain_mask = {4'hF, gain_step_mask};

    function [19:0] step_flips;
        input [19:0] run_bits;
        input [19:0] step_mask;
        integer i;
        begin
            for (i = 0; i < 20; i = i + 1) begin
                step_flips[i] = step_mask[i] && &(run_bits | ~step_mask | (20'hFFFFF << i));
            end
        end
    endfunction

    // Lanes 1 to 7
    // Both possible steps of each integrator are prepared from the registers, and the window
    // only selects one.
    genvar k;

    generate
        for (k = 1; k < 8; k = k + 1) begin : g_lane
            wire signed [7:0] lane_sample = window[8*k+7:8*k];
            wire        [7:0] lane_magnitude = lane_sample[7] ? 8'd0 - lane_sample : lane_sample;

            // Step directions
            wire reads_high = lane_sample > reference;
            wire reads_low = lane_sample < reference;
            wire reads_strong = lane_magnitude > reference_magnitude;
            wire reads_weak = lane_magnitude < reference_magnitude;

            wire step = window_valid && !lane_frozen[k];
            wire offset_step = step && offset_active && (reads_high || reads_low);
            wire gain_step = step && gain_active && (reads_strong || reads_weak);

            // Offset integrator, signed
            reg  [19:0] offset_integrator;
            wire [19:0] offset_raise_flips = step_flips(offset_integrator, offset_mask);
            wire [19:0] offset_lower_flips = step_flips(~offset_integrator, offset_mask);
            wire        offset_overflow = !offset_integrator[19] && offset_raise_flips[19];
            wire        offset_underflow = offset_integrator[19] && offset_lower_flips[19];
            wire [19:0] offset_raised = offset_overflow ? 20'h7FFFF : offset_integrator ^ offset_raise_flips;
            wire [19:0] offset_lowered = offset_underflow ? 20'h80000 : offset_integrator ^ offset_lower_flips;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    offset_integrator <= 20'h00000;
                end else if (offset_write[k]) begin
                    offset_integrator <= {write_data, 8'h00};
                end else if (offset_step) begin
                    offset_integrator <= reads_high ? offset_raised : offset_lowered;
                end
            end

            // Gain integrator, unsigned
            reg  [19:0] gain_integrator;
            wire [19:0] gain_raise_flips = step_flips(gain_integrator, gain_mask);
            wire [19:0] gain_lower_flips = step_flips(~gain_integrator, gain_mask);
            wire        gain_overflow = &(gain_integrator | ~gain_mask);
            wire        gain_underflow = &(~gain_integrator | ~gain_mask);
            wire [19:0] gain_raised = gain_overflow ? 20'hFFFFF : gain_integrator ^ gain_raise_flips;
            wire [19:0] gain_lowered = gain_underflow ? 20'h00000 : gain_integrator ^ gain_lower_flips;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    gain_integrator <= 20'h80000;
                end else if (gain_write[k]) begin
                    gain_integrator <= {write_data, 8'h00};
                end else if (gain_step) begin
                    gain_integrator <= reads_weak ? gain_raised : gain_lowered;
                end
            end

            assign offset[12*k+11:12*k] = offset_integrator[19:8];
            assign gain[12*k+11:12*k] = gain_integrator[19:8];
        end
    endgenerate

endmodule
