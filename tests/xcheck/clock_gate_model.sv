// ============================================================================
// clock_gate_model.sv  Four-state model of sg13g2_slgcp_1
// ============================================================================

`timescale 1ns/1ps

// An unknown enable gives an unknown gated clock, so flops behind a gate that
// reset has not yet reached stay unknown instead of being hidden.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire SCE,
    input  wire CLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (CLK === 1'b0) enable = GATE | SCE;
        else if (CLK !== 1'b1) enable = 1'bx;
    end

    assign GCLK = CLK & enable;

endmodule
