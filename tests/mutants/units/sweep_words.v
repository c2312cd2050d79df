// connect address gold.proof_track_held
// connect word gold.proof_u_frequency_history_u_macro_word
// connect mutant_word gate.proof_u_frequency_history_u_macro_word
// connect enable gold.u_history.ram_enable
// connect write gold.u_history.ram_write
// connect ram_address gold.u_history.ram_address
// connect write_data gold.u_history.ram_write_data
// connect mutant_enable gate.u_history.ram_enable
// connect mutant_write gate.u_history.ram_write
// connect mutant_address gate.u_history.ram_address
// connect mutant_write_data gate.u_history.ram_write_data
module sweep_words (
    input  wire        sweep_active,
    input  wire [7:0]  sweep_address,
    input  wire [7:0]  address,
    input  wire [63:0] word,
    input  wire [63:0] mutant_word,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  ram_address,
    input  wire [63:0] write_data,
    input  wire        mutant_enable,
    input  wire        mutant_write,
    input  wire [7:0]  mutant_address,
    input  wire [63:0] mutant_write_data,
    output wire        violated
);

    // the tracked word once the write in flight has landed
    wire [63:0] landed = enable && write && ram_address == address ? write_data : word;
    wire [63:0] mutant_landed = mutant_enable && mutant_write && mutant_address == address ? mutant_write_data : mutant_word;

    // Entries below the sweep address are cleared, in the mutant with bit 7
    // inverted, and after the sweep both memories hold the same words.
    wire [7:0] mutant_entry = {~address[7], address[6:0]};
    wire cleared = !sweep_active || address >= sweep_address || landed == 64'd0;
    wire mutant_cleared = !sweep_active || mutant_entry >= sweep_address || mutant_landed == 64'd0;
    wire same = sweep_active || landed == mutant_landed;

    assign violated = !(cleared && mutant_cleared && same);

endmodule
