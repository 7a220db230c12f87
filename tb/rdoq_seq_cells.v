// The kit's sequential models are UDP tables that Verilator gets wrong at gate
// level: the workload fails on the netlist with them and passes with these, so
// the power simulation uses these zero-delay models. The clock gate latches
// ENA or SE while CLK is low, as the cell does.
`define rdoq_icg(cell) \
  module cell (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg open; \
    always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

`define rdoq_scan_flop(cell, clock_edge) \
  module cell (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(clock_edge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define rdoq_flop(cell, clock_edge) \
  module cell (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(clock_edge CLK) QN <= ~D; \
  endmodule

// LVT
`rdoq_icg(ICGx1_ASAP7_75t_L)
`rdoq_icg(ICGx2_ASAP7_75t_L)
`rdoq_icg(ICGx2p67DC_ASAP7_75t_L)
`rdoq_icg(ICGx3_ASAP7_75t_L)
`rdoq_icg(ICGx4DC_ASAP7_75t_L)
`rdoq_icg(ICGx4_ASAP7_75t_L)
`rdoq_icg(ICGx5_ASAP7_75t_L)
`rdoq_icg(ICGx5p33DC_ASAP7_75t_L)
`rdoq_icg(ICGx6p67DC_ASAP7_75t_L)
`rdoq_icg(ICGx8DC_ASAP7_75t_L)
`rdoq_scan_flop(SDFHx1_ASAP7_75t_L, posedge)
`rdoq_scan_flop(SDFHx2_ASAP7_75t_L, posedge)
`rdoq_scan_flop(SDFHx3_ASAP7_75t_L, posedge)
`rdoq_scan_flop(SDFHx4_ASAP7_75t_L, posedge)
`rdoq_scan_flop(SDFLx1_ASAP7_75t_L, negedge)
`rdoq_scan_flop(SDFLx2_ASAP7_75t_L, negedge)
`rdoq_scan_flop(SDFLx3_ASAP7_75t_L, negedge)
`rdoq_scan_flop(SDFLx4_ASAP7_75t_L, negedge)
`rdoq_flop(DFFHQNx1_ASAP7_75t_L, posedge)
`rdoq_flop(DFFHQNx2_ASAP7_75t_L, posedge)
`rdoq_flop(DFFHQNx3_ASAP7_75t_L, posedge)
`rdoq_flop(DFFLQNx1_ASAP7_75t_L, negedge)
`rdoq_flop(DFFLQNx2_ASAP7_75t_L, negedge)
`rdoq_flop(DFFLQNx3_ASAP7_75t_L, negedge)

// RVT
`rdoq_icg(ICGx1_ASAP7_75t_R)
`rdoq_icg(ICGx2_ASAP7_75t_R)
`rdoq_icg(ICGx2p67DC_ASAP7_75t_R)
`rdoq_icg(ICGx3_ASAP7_75t_R)
`rdoq_icg(ICGx4DC_ASAP7_75t_R)
`rdoq_icg(ICGx4_ASAP7_75t_R)
`rdoq_icg(ICGx5_ASAP7_75t_R)
`rdoq_icg(ICGx5p33DC_ASAP7_75t_R)
`rdoq_icg(ICGx6p67DC_ASAP7_75t_R)
`rdoq_icg(ICGx8DC_ASAP7_75t_R)
`rdoq_scan_flop(SDFHx1_ASAP7_75t_R, posedge)
`rdoq_scan_flop(SDFHx2_ASAP7_75t_R, posedge)
`rdoq_scan_flop(SDFHx3_ASAP7_75t_R, posedge)
`rdoq_scan_flop(SDFHx4_ASAP7_75t_R, posedge)
`rdoq_scan_flop(SDFLx1_ASAP7_75t_R, negedge)
`rdoq_scan_flop(SDFLx2_ASAP7_75t_R, negedge)
`rdoq_scan_flop(SDFLx3_ASAP7_75t_R, negedge)
`rdoq_scan_flop(SDFLx4_ASAP7_75t_R, negedge)
`rdoq_flop(DFFHQNx1_ASAP7_75t_R, posedge)
`rdoq_flop(DFFHQNx2_ASAP7_75t_R, posedge)
`rdoq_flop(DFFHQNx3_ASAP7_75t_R, posedge)
`rdoq_flop(DFFLQNx1_ASAP7_75t_R, negedge)
`rdoq_flop(DFFLQNx2_ASAP7_75t_R, negedge)
`rdoq_flop(DFFLQNx3_ASAP7_75t_R, negedge)

// SLVT
`rdoq_icg(ICGx1_ASAP7_75t_SL)
`rdoq_icg(ICGx2_ASAP7_75t_SL)
`rdoq_icg(ICGx2p67DC_ASAP7_75t_SL)
`rdoq_icg(ICGx3_ASAP7_75t_SL)
`rdoq_icg(ICGx4DC_ASAP7_75t_SL)
`rdoq_icg(ICGx4_ASAP7_75t_SL)
`rdoq_icg(ICGx5_ASAP7_75t_SL)
`rdoq_icg(ICGx5p33DC_ASAP7_75t_SL)
`rdoq_icg(ICGx6p67DC_ASAP7_75t_SL)
`rdoq_icg(ICGx8DC_ASAP7_75t_SL)
`rdoq_scan_flop(SDFHx1_ASAP7_75t_SL, posedge)
`rdoq_scan_flop(SDFHx2_ASAP7_75t_SL, posedge)
`rdoq_scan_flop(SDFHx3_ASAP7_75t_SL, posedge)
`rdoq_scan_flop(SDFHx4_ASAP7_75t_SL, posedge)
`rdoq_scan_flop(SDFLx1_ASAP7_75t_SL, negedge)
`rdoq_scan_flop(SDFLx2_ASAP7_75t_SL, negedge)
`rdoq_scan_flop(SDFLx3_ASAP7_75t_SL, negedge)
`rdoq_scan_flop(SDFLx4_ASAP7_75t_SL, negedge)
`rdoq_flop(DFFHQNx1_ASAP7_75t_SL, posedge)
`rdoq_flop(DFFHQNx2_ASAP7_75t_SL, posedge)
`rdoq_flop(DFFHQNx3_ASAP7_75t_SL, posedge)
`rdoq_flop(DFFLQNx1_ASAP7_75t_SL, negedge)
`rdoq_flop(DFFLQNx2_ASAP7_75t_SL, negedge)
`rdoq_flop(DFFLQNx3_ASAP7_75t_SL, negedge)

`undef rdoq_icg
`undef rdoq_scan_flop
`undef rdoq_flop
