module dlm_port_trace (
    input        core_clk,
    input        core_rst_n,
    input [31:0] s_axis_tdata,
    input [7:0]  s_axis_tuser,
    input        s_axis_tvalid,
    input        s_axis_tlast,
    input        s_axis_tready,
    input        dfe_clk,
    input        dfe_rst_n,
    input [63:0] m_dfe_tdata,
    input [7:0]  m_dfe_tuser,
    input        m_dfe_tvalid,
    input        m_dfe_tlast,
    input        frame_strobe,
    input [2:0]  status_event,
    input        scan_clk,
    input        test_mode,
    input        scan_en,
    input [7:0]  scan_in,
    input [7:0]  scan_out
);

    int     trace_file;
    string  trace_name;
    longint core_cycle;
    longint dfe_cycle;

    initial begin
        trace_file = 0;
        core_cycle = 0;
        dfe_cycle = 0;
        if ($value$plusargs("port_trace=%s", trace_name)) begin
            trace_file = $fopen(trace_name, "w");
            if (trace_file == 0)
                $error("port trace: %s cannot be written", trace_name);
            else
                $fdisplay(trace_file, "clock cycle core_clk core_rst_n s_axis_tdata s_axis_tuser s_axis_tvalid ",
                          "s_axis_tlast s_axis_tready dfe_clk dfe_rst_n m_dfe_tdata m_dfe_tuser m_dfe_tvalid ",
                          "m_dfe_tlast frame_strobe status_event scan_clk test_mode scan_en scan_in scan_out");
        end
    end

    // Each line is written at the end of its time step, once every port has settled after the edge, so
    // that the order of processes within the step cannot change a value.
    always @(posedge core_clk)
        if (trace_file != 0) begin
            core_cycle++;
            $fstrobe(trace_file, "core %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                     core_cycle, core_clk, core_rst_n, s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tlast,
                     s_axis_tready, dfe_clk, dfe_rst_n, m_dfe_tdata, m_dfe_tuser, m_dfe_tvalid, m_dfe_tlast,
                     frame_strobe, status_event, scan_clk, test_mode, scan_en, scan_in, scan_out);
        end

    always @(posedge dfe_clk)
        if (trace_file != 0) begin
            dfe_cycle++;
            $fstrobe(trace_file, "dfe %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                     dfe_cycle, core_clk, core_rst_n, s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tlast,
                     s_axis_tready, dfe_clk, dfe_rst_n, m_dfe_tdata, m_dfe_tuser, m_dfe_tvalid, m_dfe_tlast,
                     frame_strobe, status_event, scan_clk, test_mode, scan_en, scan_in, scan_out);
        end

    final
        if (trace_file != 0)
            $fclose(trace_file);

endmodule

bind salamis_dlm dlm_port_trace u_port_trace (.*);
