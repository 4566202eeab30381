// the gated region of the design in small: the regional gate takes its clock through the clock mux, and
// synthesis gates the enabled words and the product behind it
// The parameter is unused here, but the synthesis script and the reference pass it to the top.
module salamis_dlm #(
    parameter TWIDDLE_MULTIPLIERS = 4
) (
    input         core_clk,
    input         core_rst_n,

    input  [15:0] data_in,
    input  [2:0]  load,
    input         wake,
    output [15:0] data_out,

    input         dfe_clk,
    input         dfe_rst_n,
    output [3:0]  dfe_phase,

    input         scan_clk,
    input         test_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // clock roots and resets
    wire core_root;
    wire dfe_root;
    wire core_reset;
    wire dfe_reset;

    dlm_clock_mux u_core_clock_mux (
        .clock_a   (core_clk),
        .clock_b   (scan_clk),
        .select    (test_mode),
        .clock_out (core_root)
    );

    dlm_clock_mux u_dfe_clock_mux (
        .clock_a   (dfe_clk),
        .clock_b   (scan_clk),
        .select    (test_mode),
        .clock_out (dfe_root)
    );

    dlm_reset_sync u_core_reset_sync (
        .clock         (core_root),
        .async_reset_n (core_rst_n),
        .test_mode     (test_mode),
        .reset         (core_reset)
    );

    dlm_reset_sync u_dfe_reset_sync (
        .clock         (dfe_root),
        .async_reset_n (dfe_rst_n),
        .test_mode     (test_mode),
        .reset         (dfe_reset)
    );

    // region enable and regional gate
    reg  region_enable_q;
    wire region_clock;

    always @(posedge core_root) begin
        if (core_reset)
            region_enable_q <= 1'b1;
        else
            region_enable_q <= wake | (|load);
    end

    dlm_clock_gate u_region_gate (
        .clock       (core_root),
        .enable      (region_enable_q),
        .test_enable (test_mode),
        .gated_clock (region_clock)
    );

    region_words u_words (
        .clock    (region_clock),
        .reset    (core_reset),
        .load     (load),
        .data_in  (data_in),
        .data_out (data_out)
    );

    // output side
    reg [3:0] dfe_phase_q;

    always @(posedge dfe_root) begin
        if (dfe_reset)
            dfe_phase_q <= 4'd0;
        else
            dfe_phase_q <= dfe_phase_q + 4'd1;
    end

    assign dfe_phase = dfe_phase_q;
    assign scan_out = 8'h00;

endmodule

module region_words (
    input         clock,
    input         reset,
    input  [2:0]  load,
    input  [15:0] data_in,
    output [15:0] data_out
);

    reg [2:0]  load_q;
    reg [15:0] first_q;
    reg [15:0] second_q;
    reg [31:0] product_q;

    always @(posedge clock) begin
        if (reset)
            load_q <= 3'd0;
        else
            load_q <= load;
    end

    always @(posedge clock) begin
        if (load_q[0])
            first_q <= data_in;
        if (load_q[1])
            second_q <= data_in;
        if (load_q[2])
            product_q <= first_q * second_q;
    end

    assign data_out = product_q[31:16] ^ product_q[15:0];

endmodule
