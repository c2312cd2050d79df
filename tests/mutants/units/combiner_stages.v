// connect receive_valid gold.u_loop_combiner.receive_valid
// connect sum_valid gold.u_loop_combiner.sum_valid
// connect receive_coil gold.u_loop_combiner.receive_coil
// connect receive_tone gold.u_loop_combiner.receive_tone
// connect receive_error gold.u_loop_combiner.receive_error
// connect receive_magnitude gold.u_loop_combiner.receive_magnitude
// connect sum_coil gold.u_loop_combiner.sum_coil
// connect sum_tone gold.u_loop_combiner.sum_tone
// connect sum_error gold.u_loop_combiner.sum_error
// connect sum_magnitude gold.u_loop_combiner.sum_magnitude
// connect other_receive_coil gate.u_loop_combiner.receive_coil
// connect other_receive_tone gate.u_loop_combiner.receive_tone
// connect other_receive_error gate.u_loop_combiner.receive_error
// connect other_receive_magnitude gate.u_loop_combiner.receive_magnitude
// connect other_sum_coil gate.u_loop_combiner.sum_coil
// connect other_sum_tone gate.u_loop_combiner.sum_tone
// connect other_sum_error gate.u_loop_combiner.sum_error
// connect other_sum_magnitude gate.u_loop_combiner.sum_magnitude
module combiner_stages (
    input  wire        receive_valid,
    input  wire        sum_valid,
    input  wire [1:0]  receive_coil,
    input  wire [3:0]  receive_tone,
    input  wire [95:0] receive_error,
    input  wire [63:0] receive_magnitude,
    input  wire [1:0]  sum_coil,
    input  wire [3:0]  sum_tone,
    input  wire [25:0] sum_error,
    input  wire [17:0] sum_magnitude,
    input  wire [1:0]  other_receive_coil,
    input  wire [3:0]  other_receive_tone,
    input  wire [95:0] other_receive_error,
    input  wire [63:0] other_receive_magnitude,
    input  wire [1:0]  other_sum_coil,
    input  wire [3:0]  other_sum_tone,
    input  wire [25:0] other_sum_error,
    input  wire [17:0] other_sum_magnitude,
    output wire        violated
);

    // the receive and sum stages load in every cycle, and only valid contents count
    wire receive_differ = receive_coil != other_receive_coil || receive_tone != other_receive_tone
                       || receive_error != other_receive_error || receive_magnitude != other_receive_magnitude;
    wire sum_differ = sum_coil != other_sum_coil || sum_tone != other_sum_tone
                   || sum_error != other_sum_error || sum_magnitude != other_sum_magnitude;

    assign violated = receive_valid && receive_differ || sum_valid && sum_differ;

endmodule
