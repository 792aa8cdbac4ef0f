// the kit's integrated clock gate by its function: a latch that is open while CLK is
// low takes GATE or SCE, and GCLK is CLK and the latch
module sky130_fd_sc_hd__sdlclkp_4 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable;

endmodule
