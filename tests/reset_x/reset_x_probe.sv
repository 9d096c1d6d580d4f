// -----------------------------------------------------------------------------
// reset_x_probe.sv    Unknown-value monitor for one signal
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_probe #(
    parameter string NAME  = "signal",
    parameter int    WIDTH = 1
) (
    input logic             clk,
    input logic             enable,
    input logic [WIDTH-1:0] value
);

    int      samples;
    int      unknown;
    realtime first_unknown;

    initial begin
        samples = 0;
        unknown = 0;
    end

    // Sampled on the falling edge, away from the zero-delay updates that
    // follow the rising edge in a netlist run without timing
    always @(negedge clk) begin
        if (enable) begin
            samples = samples + 1;
            if ($isunknown(value)) begin
                if (unknown == 0) begin
                    first_unknown = $realtime;
                    $error("%s is unknown (%b) at %0.3f ns after reset", NAME, value, $realtime);
                end
                unknown = unknown + 1;
            end
        end
    end

    final begin
        if (samples == 0)
            $display("RESET_X unsampled %s", NAME);
        else if (unknown == 0)
            $display("RESET_X known     %s %0d samples", NAME, samples);
        else
            $display("RESET_X unknown   %s %0d of %0d samples, first at %0.3f ns", NAME, unknown, samples,
                     first_unknown);
    end

endmodule
