// the kit's clock gate of drive 4, which synthesis puts on shared register enables in release 2.1
// It has no probe, since it is never a regional gate.

module ICGx4_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);

    logic iq;

    always_latch
        if (!CLK)
            iq = ENA | SE;

    assign GCLK = CLK & iq;

endmodule

module ICGx4_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);

    ICGx4_ASAP7_75t_R u_gate (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));

endmodule
