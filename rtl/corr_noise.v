module corr_noise (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        add,
    input  wire        close,
    input  wire [31:0] energy,
    output reg  [37:0] noise,
    output reg         noise_valid
);

    // A search stopped inside a block's last symbol never closes it, so every block's first symbol
    // starts the sum again too.
    reg fresh;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise <= 38'd0;
            fresh <= 1'b1;
            noise_valid <= 1'b0;
        end else begin
            if (add && fresh) begin
                noise <= {6'd0, energy};
            end else if (add) begin
                noise <= noise + {6'd0, energy};
            end
            if (start || close) begin
                fresh <= 1'b1;
            end else if (add) begin
                fresh <= 1'b0;
            end
            noise_valid <= close;
        end
    end

endmodule
