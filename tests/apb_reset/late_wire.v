`timescale 1ns/1ps

module late_wire (
    input  wire d,
    output reg  q
);

    real delay_ns = 0.0;

    // transport delay, so that no pulse shorter than the delay is lost
    always @(d)
        q <= #(delay_ns) d;

endmodule
