// The top level of the RTL with one change, for make gating-probe-fails: the output region's
// clock gate has its enable tied to 1, so the region never stops. The bench's gate checks must
// fail on it in the uplink (the control chapter's Region gating at the ports).
module salamis_dlm #(
    parameter TWIDDLE_MULTIPLIERS = 4
) (
    input          core_clk,
    input          core_rst_n,

    input  [31:0]  s_axis_tdata,
    input  [7:0]   s_axis_tuser,
    input          s_axis_tvalid,
    input          s_axis_tlast,
    output         s_axis_tready,

    input          dfe_clk,
    input          dfe_rst_n,

    output [63:0]  m_dfe_tdata,
    output [7:0]   m_dfe_tuser,
    output         m_dfe_tvalid,
    output         m_dfe_tlast,

    input          frame_strobe,
    output [2:0]   status_event,

    input          scan_clk,
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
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

    // regional clock gates
    wire [3:0] region_enable;
    wire       map_clock;
    wire       ifft_front_clock;
    wire       ifft_back_clock;
    wire       output_clock;

    dlm_clock_gate u_map_gate (
        .clock       (core_root),
        .enable      (region_enable[0]),
        .test_enable (test_mode),
        .gated_clock (map_clock)
    );

    dlm_clock_gate u_ifft_front_gate (
        .clock       (core_root),
        .enable      (region_enable[1]),
        .test_enable (test_mode),
        .gated_clock (ifft_front_clock)
    );

    dlm_clock_gate u_ifft_back_gate (
        .clock       (core_root),
        .enable      (region_enable[2]),
        .test_enable (test_mode),
        .gated_clock (ifft_back_clock)
    );

    dlm_clock_gate u_output_gate (
        .clock       (core_root),
        .enable      (1'b1),  // tied to 1: the output region never stops
        .test_enable (test_mode),
        .gated_clock (output_clock)
    );

    // configuration
    wire        config_write;
    wire [7:0]  config_address;
    wire [15:0] config_data;
    wire [5:0]  carrier_size;
    wire [1:0]  carrier_fusc;
    wire [15:0] carrier_offset;
    wire [3:0]  carrier_segment;
    wire [31:0] carrier_pilot_amplitude;
    wire [31:0] carrier_preamble_amplitude;
    wire [7:0]  carrier_output_shift;
    wire [11:0] start_lead;
    wire [15:0] downlink_length;

    // table loads
    wire        table_write;
    wire [1:0]  table_select;
    wire [7:0]  table_address;
    wire [31:0] table_data;
    wire [2:0]  table_busy;

    // parser to map writer
    wire        symbol_open;
    wire [5:0]  open_tag;
    wire [4:0]  open_symbol_number;
    wire        open_preamble;
    wire        sample_valid;
    wire [31:0] sample_data;
    wire        sample_last;
    wire        symbol_abort;
    wire        writer_ready;

    // scheduling
    wire [3:0]  wake_request;
    wire [3:0]  region_busy;
    wire        downlink;
    wire        symbol_start_ok;
    wire [11:0] cp_next_remaining;
    wire        map_busy;
    wire        front_busy;
    wire        back_busy;
    wire        output_busy;
    wire        fifo_reset_busy;

    wire        rx_tready;
    wire        writer_busy;
    wire        tx_tvalid;

    // status pulses
    wire        event_discard;
    wire        event_abort;
    wire        event_drop;

    dlm_axis_rx u_axis_rx (
        .clock              (core_root),
        .reset              (core_reset),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tready      (rx_tready),
        .carrier_size       (carrier_size),
        .carrier_fusc       (carrier_fusc),
        .region_enable      (region_enable),
        .wake_request       (wake_request),
        .config_write       (config_write),
        .config_address     (config_address),
        .config_data        (config_data),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_address      (table_address),
        .table_data         (table_data),
        .table_busy         (table_busy),
        .symbol_open        (symbol_open),
        .open_tag           (open_tag),
        .open_symbol_number (open_symbol_number),
        .open_preamble      (open_preamble),
        .sample_valid       (sample_valid),
        .sample_data        (sample_data),
        .sample_last        (sample_last),
        .symbol_abort       (symbol_abort),
        .writer_ready       (writer_ready),
        .event_discard      (event_discard),
        .event_abort        (event_abort)
    );

    // a transfer never completes while the core reset is asserted
    assign s_axis_tready = rx_tready & core_rst_n;

    dlm_config u_config (
        .clock                      (core_root),
        .reset                      (core_reset),
        .config_write               (config_write),
        .config_address             (config_address),
        .config_data                (config_data),
        .carrier_size               (carrier_size),
        .carrier_fusc               (carrier_fusc),
        .carrier_offset             (carrier_offset),
        .carrier_segment            (carrier_segment),
        .carrier_pilot_amplitude    (carrier_pilot_amplitude),
        .carrier_preamble_amplitude (carrier_preamble_amplitude),
        .carrier_output_shift       (carrier_output_shift),
        .start_lead                 (start_lead),
        .downlink_length            (downlink_length)
    );

    assign region_busy = {output_busy | fifo_reset_busy, back_busy, front_busy, map_busy};

    dlm_frame_sched u_frame_sched (
        .clock             (core_root),
        .reset             (core_reset),
        .frame_strobe      (frame_strobe),
        .downlink_length   (downlink_length),
        .wake_request      (wake_request),
        .region_busy       (region_busy),
        .start_lead        (start_lead),
        .cp_next_remaining (cp_next_remaining),
        .region_enable     (region_enable),
        .downlink          (downlink),
        .symbol_start_ok   (symbol_start_ok)
    );

    // map region
    wire [511:0] bank_read_data;
    wire [3:0]   bank_read_enable;
    wire [31:0]  bank_read_address;
    wire [3:0]   bank_write_enable;
    wire [31:0]  bank_write_address;
    wire [511:0] bank_write_data;

    wire        descriptor_valid;
    wire        descriptor_take;
    wire        slot_release;
    wire [46:0] descriptor;

    dlm_map_writer u_map_writer (
        .clock                      (map_clock),
        .reset                      (core_reset),
        .symbol_open                (symbol_open),
        .open_tag                   (open_tag),
        .open_symbol_number         (open_symbol_number),
        .open_preamble              (open_preamble),
        .sample_valid               (sample_valid),
        .sample_data                (sample_data),
        .sample_last                (sample_last),
        .symbol_abort               (symbol_abort),
        .writer_ready               (writer_ready),
        .carrier_size               (carrier_size),
        .carrier_fusc               (carrier_fusc),
        .carrier_offset             (carrier_offset),
        .carrier_segment            (carrier_segment),
        .carrier_pilot_amplitude    (carrier_pilot_amplitude),
        .carrier_preamble_amplitude (carrier_preamble_amplitude),
        .carrier_output_shift       (carrier_output_shift),
        .bank_read_enable           (bank_read_enable),
        .bank_write_enable          (bank_write_enable),
        .bank_write_address         (bank_write_address),
        .bank_write_data            (bank_write_data),
        .descriptor_valid           (descriptor_valid),
        .descriptor                 (descriptor),
        .descriptor_take            (descriptor_take),
        .slot_release               (slot_release),
        .busy                       (writer_busy)
    );

    dlm_map_buffer u_map_buffer (
        .clock              (map_clock),
        .read_enable        (bank_read_enable),
        .read_address       (bank_read_address),
        .read_data          (bank_read_data),
        .write_enable       (bank_write_enable),
        .write_address      (bank_write_address),
        .write_data         (bank_write_data)
    );

    wire [31:0] fft_in_data;
    wire        fft_in_first;
    wire [2:0]  fft_in_size;
    wire [5:0]  fft_in_tag;
    wire [4:0]  fft_in_exponent;
    wire [3:0]  fft_in_output_shift;

    // generator to pilot unit
    wire [1:0]  lane_select;
    wire [1:0]  bank_select;
    wire [1:0]  sample_kind;
    wire        pilot_value;
    wire        walk_first;
    wire [32:0] walk_descriptor;
    wire        generator_busy;

    dlm_perm_gen u_perm_gen (
        .clock             (map_clock),
        .reset             (core_reset),
        .descriptor_valid  (descriptor_valid),
        .descriptor        (descriptor),
        .descriptor_take   (descriptor_take),
        .slot_release      (slot_release),
        .symbol_start_ok   (symbol_start_ok),
        .table_write       (table_write & (table_select == 2'd0)),
        .table_address     (table_address),
        .table_data        (table_data),
        .bank_read_enable  (bank_read_enable),
        .bank_read_address (bank_read_address),
        .lane_select       (lane_select),
        .bank_select       (bank_select),
        .sample_kind       (sample_kind),
        .pilot_value       (pilot_value),
        .walk_first        (walk_first),
        .walk_descriptor   (walk_descriptor),
        .busy              (generator_busy)
    );

    dlm_pilot u_pilot (
        .clock               (map_clock),
        .reset               (core_reset),
        .bank_read_data      (bank_read_data),
        .lane_select         (lane_select),
        .bank_select         (bank_select),
        .sample_kind         (sample_kind),
        .pilot_value         (pilot_value),
        .walk_first          (walk_first),
        .walk_descriptor     (walk_descriptor),
        .fft_in_data         (fft_in_data),
        .fft_in_first        (fft_in_first),
        .fft_in_size         (fft_in_size),
        .fft_in_tag          (fft_in_tag),
        .fft_in_exponent     (fft_in_exponent),
        .fft_in_output_shift (fft_in_output_shift)
    );

    assign map_busy = writer_busy | generator_busy;

    // IFFT regions
    wire [31:0] middle_data;
    wire        middle_first;
    wire [2:0]  middle_size;
    wire [5:0]  middle_tag;
    wire [4:0]  middle_exponent;
    wire [3:0]  middle_output_shift;

    dlm_ifft_front #(
        .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
    ) u_ifft_front (
        .clock                (ifft_front_clock),
        .reset                (core_reset),
        .in_data              (fft_in_data),
        .in_first             (fft_in_first),
        .in_size              (fft_in_size),
        .in_tag               (fft_in_tag),
        .in_exponent          (fft_in_exponent),
        .in_output_shift      (fft_in_output_shift),
        .table_write          (table_write & (table_select == 2'd1)),
        .table_address        (table_address),
        .table_data           (table_data),
        .out_data             (middle_data),
        .out_first            (middle_first),
        .out_size             (middle_size),
        .out_tag              (middle_tag),
        .out_exponent         (middle_exponent),
        .out_output_shift     (middle_output_shift),
        .busy                 (front_busy)
    );

    wire        fft_out_valid;
    wire [31:0] fft_out_data;
    wire        fft_out_first;
    wire        fft_out_last;
    wire [5:0]  fft_out_tag;
    wire [2:0]  fft_out_size;

    dlm_ifft_back #(
        .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
    ) u_ifft_back (
        .clock                (ifft_back_clock),
        .reset                (core_reset),
        .in_data              (middle_data),
        .in_first             (middle_first),
        .in_size              (middle_size),
        .in_tag               (middle_tag),
        .in_exponent          (middle_exponent),
        .in_output_shift      (middle_output_shift),
        .table_write          (table_write & (table_select == 2'd2)),
        .table_address        (table_address),
        .table_data           (table_data),
        .out_valid            (fft_out_valid),
        .out_data             (fft_out_data),
        .out_first            (fft_out_first),
        .out_last             (fft_out_last),
        .out_tag              (fft_out_tag),
        .out_size             (fft_out_size),
        .busy                 (back_busy)
    );

    assign table_busy = {map_busy | front_busy | back_busy, map_busy | front_busy, map_busy};

    // output region
    wire        fifo_write;
    wire [72:0] fifo_write_data;
    wire        fifo_full;
    wire        fifo_flush;
    wire        fifo_read;
    wire [72:0] fifo_read_data;
    wire        fifo_empty;

    dlm_cp_buffer u_cp_buffer (
        .clock             (output_clock),
        .reset             (core_reset),
        .in_valid          (fft_out_valid),
        .in_data           (fft_out_data),
        .in_first          (fft_out_first),
        .in_last           (fft_out_last),
        .in_tag            (fft_out_tag),
        .in_size           (fft_out_size),
        .symbol_start      (descriptor_take),
        .fifo_write        (fifo_write),
        .fifo_write_data   (fifo_write_data),
        .fifo_full         (fifo_full),
        .fifo_flush        (fifo_flush),
        .next_remaining    (cp_next_remaining),
        .busy              (output_busy),
        .event_drop        (event_drop)
    );

    dlm_out_fifo u_out_fifo (
        .write_clock     (output_clock),
        .always_clock    (core_root),
        .write_reset     (core_reset),
        .write           (fifo_write),
        .write_data      (fifo_write_data),
        .full            (fifo_full),
        .flush           (fifo_flush),
        .reset_busy      (fifo_reset_busy),
        .read_clock      (dfe_root),
        .read_reset      (dfe_reset),
        .read            (fifo_read),
        .read_data       (fifo_read_data),
        .empty           (fifo_empty)
    );

    dlm_dfe_tx u_dfe_tx (
        .clock          (dfe_root),
        .reset          (dfe_reset),
        .fifo_read      (fifo_read),
        .fifo_read_data (fifo_read_data),
        .fifo_empty     (fifo_empty),
        .m_dfe_tdata    (m_dfe_tdata),
        .m_dfe_tuser    (m_dfe_tuser),
        .m_dfe_tvalid   (tx_tvalid),
        .m_dfe_tlast    (m_dfe_tlast)
    );

    // a beat is never presented while the DFE reset is asserted
    assign m_dfe_tvalid = tx_tvalid & dfe_rst_n;

    // status
    reg [2:0] status_event_q;

    always @(posedge core_root) begin
        if (core_reset)
            status_event_q <= 3'b000;
        else
            status_event_q <= {event_drop, event_abort, event_discard};
    end

    assign status_event = status_event_q;

    // scan chains are stitched in the layout
    assign scan_out = 8'h00;

endmodule
