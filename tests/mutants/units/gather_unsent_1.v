// connect valid gate.gather_valid[1]
// connect coil gate.gather_coil[3:2]
// connect tone gate.gather_tone[7:4]
// connect error gate.gather_error[47:24]
// connect magnitude gate.gather_magnitude[31:16]
// substitute used_coil gate.gather_coil[3:2]
// substitute used_tone gate.gather_tone[7:4]
// substitute used_error gate.gather_error[47:24]
// substitute used_magnitude gate.gather_magnitude[31:16]
module gather_unsent_1 (
    input  wire        valid,
    input  wire [1:0]  coil,
    input  wire [3:0]  tone,
    input  wire [23:0] error,
    input  wire [15:0] magnitude,
    input  wire [1:0]  free_coil,
    input  wire [3:0]  free_tone,
    input  wire [23:0] free_error,
    input  wire [15:0] free_magnitude,
    output wire [1:0]  used_coil,
    output wire [3:0]  used_tone,
    output wire [23:0] used_error,
    output wire [15:0] used_magnitude
);

    // coil group 1's gather word, free while its valid bit is low
    assign used_coil = valid ? coil : free_coil;
    assign used_tone = valid ? tone : free_tone;
    assign used_error = valid ? error : free_error;
    assign used_magnitude = valid ? magnitude : free_magnitude;

endmodule
