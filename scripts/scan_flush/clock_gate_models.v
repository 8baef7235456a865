// ============================================================================
// clock_gate_models.v : kit clock gate for the shift simulation
// ============================================================================
// The kit Liberty describes ICGx1 by its gating attribute alone, so Yosys
// writes no model for it. The latch is open while CLK is low.
`define FIA_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
endmodule

`FIA_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`FIA_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`FIA_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
