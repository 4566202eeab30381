package dlm_macro_clock_probe;

    // the chip's test_mode pin, and totals for the report at the end of the run
    logic    test_mode;
    int      pins = 0;
    longint  cycles = 0;
    longint  edges = 0;

endpackage

module dlm_macro_clock_mode (
    input test_mode
);

    always_comb
        dlm_macro_clock_probe::test_mode = test_mode;

    final
        $display("- macro clock check: %0d clock pins, %0d edges in %0d pin cycles", dlm_macro_clock_probe::pins,
                 dlm_macro_clock_probe::edges, dlm_macro_clock_probe::cycles);

endmodule

module dlm_macro_clock_check (
    input clock,
    input test_mode,
    input access,
    input macro_clock
);

    // enable and mode as the next rising edge of the wrapper clock sees them, held while it is high
    logic access_held;
    logic wrapper_mode_held;
    logic chip_mode_held;

    always_latch
        if (!clock) begin
            access_held = access;
            wrapper_mode_held = test_mode;
            chip_mode_held = dlm_macro_clock_probe::test_mode;
        end

    logic expected;
    logic wrapper_mode;
    logic chip_mode;
    int   edges = 0;

    initial
        dlm_macro_clock_probe::pins++;

    always @(posedge macro_clock)
        edges++;

    always @(posedge clock) begin
        expected = access_held;
        wrapper_mode = wrapper_mode_held;
        chip_mode = chip_mode_held;
    end

    // The edges of one cycle are counted at its falling edge, so that an edge of the pin in the time step
    // of the rising edge is never counted in the wrong cycle. Edges of the pin while the wrapper clock is
    // stopped add to the next cycle.
    always @(negedge clock) begin
        if (wrapper_mode !== chip_mode)
            $error("test_mode %b at the wrapper and %b at the chip pin", wrapper_mode, chip_mode);
        else if (!chip_mode && edges != int'(expected))
            $error("%0d rising edges of the macro clock in a cycle with the access enable %b", edges, expected);
        if (!chip_mode) begin
            dlm_macro_clock_probe::cycles++;
            dlm_macro_clock_probe::edges += edges;
        end
        edges = 0;
    end

endmodule

bind salamis_dlm dlm_macro_clock_mode u_macro_clock_mode (.test_mode (test_mode));

bind dlm_sram_256x128 dlm_macro_clock_check u_macro_clock_check (
    .clock       (clock),
    .test_mode   (test_mode),
    .access      (enable),
    .macro_clock (u_macro.clk)
);

bind dlm_sram_256x32 dlm_macro_clock_check u_macro_clock_check (
    .clock       (clock),
    .test_mode   (test_mode),
    .access      (enable),
    .macro_clock (u_macro.clk)
);

bind dlm_rf_128x64 dlm_macro_clock_check u_write_clock_check (
    .clock       (clock),
    .test_mode   (test_mode),
    .access      (read | write),
    .macro_clock (u_macro.wclk)
);

bind dlm_rf_128x64 dlm_macro_clock_check u_read_clock_check (
    .clock       (clock),
    .test_mode   (test_mode),
    .access      (read | write),
    .macro_clock (u_macro.rclk)
);

bind dlm_rf_64x64 dlm_macro_clock_check u_write_clock_check (
    .clock       (clock),
    .test_mode   (test_mode),
    .access      (read | write),
    .macro_clock (u_macro.wclk)
);

bind dlm_rf_64x64 dlm_macro_clock_check u_read_clock_check (
    .clock       (clock),
    .test_mode   (test_mode),
    .access      (read | write),
    .macro_clock (u_macro.rclk)
);
