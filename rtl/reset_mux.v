module reset_mux (
    input  wire rst_sync_n,
    input  wire rst_test_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    // an instantiated cell, so that synthesis never folds the port reset into the logic that the reset feeds
    sg13g2_mux2_1 u_cell (
        .A0 (rst_sync_n),
        .A1 (rst_test_n),
        .S  (scan_mode),
        .X  (rst_out_n)
    );

endmodule
