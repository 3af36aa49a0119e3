// Behavioral models of the kit cells in the register file, for formal tools that cannot read UDPs.

// Latch open while CLK is low, as in the kit's gating cell
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule

module sg13g2_dfrbp_1 (
    output reg Q,
    output     Q_N,
    input      CLK,
    input      D,
    input      RESET_B
);

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= D;
        end
    end

    assign Q_N = !Q;

endmodule
