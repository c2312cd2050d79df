module nbt_history_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_sync_n,
    input  wire        test_mode,
    input  wire        sweep_active,
    input  wire [7:0]  sweep_address,
    input  wire        capture_valid,
    input  wire [31:0] capture_frequency,
    input  wire [23:0] capture_error,
    input  wire        access_start,
    input  wire [7:0]  access_entry,
    input  wire        access_half,
    output wire        access_done,
    output wire [31:0] access_read_data,
    output wire [7:0]  pointer
);

    wire        history_enable;
    wire        history_write;
    wire [7:0]  history_address;
    wire [63:0] history_write_data;
    wire [63:0] history_read_data;

    nbt_frequency_history u_history (
        .clk               (clk),
        .rst_n             (rst_n),
        .reset_sync_n      (reset_sync_n),
        .test_mode         (test_mode),
        .sweep_active      (sweep_active),
        .sweep_address     (sweep_address),
        .capture_valid     (capture_valid),
        .capture_frequency (capture_frequency),
        .capture_error     (capture_error),
        .access_start      (access_start),
        .access_entry      (access_entry),
        .access_half       (access_half),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .pointer           (pointer),
        .ram_enable        (history_enable),
        .ram_write         (history_write),
        .ram_address       (history_address),
        .ram_write_data    (history_write_data),
        .ram_read_data     (history_read_data)
    );

    nbt_ram_1p_256x64 u_frequency_history (
        .clk        (clk),
        .rst_n      (rst_n),
        .enable     (history_enable),
        .write      (history_write),
        .address    (history_address),
        .write_data (history_write_data),
        .read_data  (history_read_data)
    );

endmodule
