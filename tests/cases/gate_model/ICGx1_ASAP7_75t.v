// The clock gate model with one change, for make gate-model-check-fails: the latch takes ENA alone
// and ignores SE, so the gate stays shut in scan shift with ENA low. The proof must find the difference.

// the kit's clock gate, with a probe of each regional gate's enable and edges for the bench
// The bench reads the probe from the package, so it makes no reference into the design, and the region
// is found from the instance name, which the netlists keep inside their escaped flat names.

package dlm_gate_probe;

    // map, IFFT front, IFFT back, output, as in region_enable
    localparam int REGIONS = 4;

    // exactly one gate must find each region
    logic [REGIONS-1:0] enable;
    longint unsigned    edges [REGIONS] = '{default: 0};
    int                 found [REGIONS] = '{default: 0};

    function automatic int region_of(input string path);
        string names [REGIONS];
        names = '{"u_map_gate", "u_ifft_front_gate", "u_ifft_back_gate", "u_output_gate"};
        for (int region = 0; region < REGIONS; region++)
            for (int at = 0; at + names[region].len() <= path.len(); at++)
                if (path.substr(at, at + names[region].len() - 1) == names[region])
                    return region;
        return -1;
    endfunction

endpackage

module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);

    logic iq;

    always_latch
        if (!CLK)
            iq = ENA;  // SE left out

    assign GCLK = CLK & iq;

    // probe
    int region = -1;

    initial begin
        region = dlm_gate_probe::region_of($sformatf("%m"));
        if (region >= 0)
            dlm_gate_probe::found[region]++;
    end

    always @(ENA or CLK or region)
        if (region >= 0)
            dlm_gate_probe::enable[region] = ENA;

    always @(posedge GCLK)
        if (region >= 0)
            dlm_gate_probe::edges[region]++;

endmodule

module ICGx1_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);

    ICGx1_ASAP7_75t_R u_gate (.CLK (CLK), .ENA (ENA), .SE (SE), .GCLK (GCLK));

endmodule
