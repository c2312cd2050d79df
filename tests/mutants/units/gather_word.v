module gather_word (
    input  wire        gold_gather_valid,
    input  wire        gate_gather_valid,
    input  wire [1:0]  gold_gather_coil,
    input  wire [1:0]  gate_gather_coil,
    input  wire [3:0]  gold_gather_tone,
    input  wire [3:0]  gate_gather_tone,
    input  wire [23:0] gold_gather_error,
    input  wire [23:0] gate_gather_error,
    input  wire [15:0] gold_gather_magnitude,
    input  wire [15:0] gate_gather_magnitude,
    output wire        violated
);

    wire word_differs = gold_gather_coil != gate_gather_coil
                     || gold_gather_tone != gate_gather_tone
                     || gold_gather_error != gate_gather_error
                     || gold_gather_magnitude != gate_gather_magnitude;

    assign violated = gold_gather_valid != gate_gather_valid || gold_gather_valid && word_differs;

endmodule
