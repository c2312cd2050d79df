module step_sent (
    input  wire       gold_word_send,
    input  wire       gate_word_send,
    input  wire [3:0] gold_word_step,
    input  wire [3:0] gate_word_step,
    output wire       violated
);

    assign violated = gold_word_send != gate_word_send
                   || gold_word_send && gold_word_step != gate_word_step;

endmodule
