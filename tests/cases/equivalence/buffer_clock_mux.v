// the clock mux of rtl/ with a buffer in place of its and-or cell
module dlm_clock_mux (
    input  clock_a,
    input  clock_b,
    input  select,
    output clock_out
);

    BUFx2_ASAP7_75t_R u_cell (
        .A (clock_a),
        .Y (clock_out)
    );

endmodule
