// ============================================================================
// clock_gates.sv  Larger clock gate cells for gate simulation
// ============================================================================

// Repair and the clock tree resize clock gates, so a routed netlist holds
// every drive strength. Each one behaves as the x1 cell.

module ICGx2_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    ICGx1_ASAP7_75t_L u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

module ICGx3_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    ICGx1_ASAP7_75t_L u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

module ICGx4_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    ICGx1_ASAP7_75t_L u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule

module ICGx5_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    ICGx1_ASAP7_75t_L u_gate (
        .GCLK (GCLK),
        .ENA  (ENA),
        .SE   (SE),
        .CLK  (CLK)
    );

endmodule
