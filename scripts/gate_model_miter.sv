// MODEL_CELL and KIT_CELL come from the command line, each with its held latch value on port latch_held
module gate_model_miter (input wire CLK, input wire ENA, input wire SE);

    wire model_gclk;
    wire model_held;
    wire kit_gclk;
    wire kit_held;

    `MODEL_CELL u_model (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (model_gclk), .latch_held (model_held));
    `KIT_CELL u_kit (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (kit_gclk), .latch_held (kit_held));

    // both latches start from one free value, and the inputs are free at every step
    always @* begin
        if ($initstate)
            assume (model_held == kit_held);
        assert (model_gclk == kit_gclk);
    end

endmodule
