module dlm_dfe_tx (
    input         clock,
    input         reset,
    output        fifo_read,
    input  [72:0] fifo_read_data,
    input         fifo_empty,
    output [63:0] m_dfe_tdata,
    output [7:0]  m_dfe_tuser,
    output        m_dfe_tvalid,
    output        m_dfe_tlast
);

    reg [63:0] tdata;
    reg [7:0]  tuser;
    reg        tvalid;
    reg        tlast;

    assign fifo_read = ~fifo_empty & ~reset;

    // the tag holds between beats and has no reset, so it is unknown until the first beat
    always @(posedge clock) begin
        tdata <= fifo_read_data[63:0];
        if (fifo_read)
            tuser <= fifo_read_data[71:64];
    end

    always @(posedge clock) begin
        if (reset) begin
            tvalid <= 1'b0;
            tlast <= 1'b0;
        end else begin
            tvalid <= fifo_read;
            tlast <= fifo_read & fifo_read_data[72];
        end
    end

    assign m_dfe_tdata = tdata;
    assign m_dfe_tuser = tuser;
    assign m_dfe_tvalid = tvalid;
    assign m_dfe_tlast = tlast;

endmodule
