// -----------------------------------------------------------------------------
// clock_gate_cells.sv  Models of the ASAP7 clock gate cells
// -----------------------------------------------------------------------------

// The Liberty files give these cells as a statetable, which Yosys does not
// turn into a model, so they are written here: a latch that is open while CLK
// is low, and an AND with CLK.
`define MVS_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
    logic enable_latched; \
    always_latch begin \
        if (!CLK) begin \
            enable_latched = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latched; \
endmodule

`MVS_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`MVS_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`MVS_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`MVS_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`MVS_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`MVS_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`undef MVS_CLOCK_GATE
