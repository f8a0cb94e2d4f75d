module tap_memory (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        memory_rst_n,
    input  wire        scan_en,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rake_req,
    input  wire [7:0]  rake_addr,
    output reg         rake_rvalid,
    output wire [63:0] rake_rdata,
    input  wire        est_req,
    input  wire [7:0]  est_addr,
    output reg         est_rvalid,
    output wire [63:0] est_rdata
);

    // A request is served once for each time it is raised, however long it is
    // held, so the busy flags clear only when the request is lowered.
    reg rake_busy;
    reg est_busy;
    reg rake_read;
    reg est_read;
    reg est_blank;
    reg est_blank_out;

    // arbitration: write, then rake, then estimate read
    wire rake_grant = rake_req & ~rake_busy & ~wr_en;
    wire est_open = est_req & ~est_busy;
    wire est_outside = est_addr[6:0] > 7'd123;
    wire est_grant = est_open & ~est_outside & ~wr_en & ~rake_grant;
    wire est_skip = est_open & est_outside;

    reg [7:0] address;

    always @(*) begin
        if (wr_en) begin
            address = wr_addr;
        end else if (rake_grant) begin
            address = rake_addr;
        end else begin
            address = est_addr;
        end
    end

    wire [63:0] read_data;

    sram_1p_256x64 u_memory (
        .clk     (clk),
        .scan_en (scan_en),
        .wr_en   (wr_en),
        .rd_en   (rake_grant | est_grant),
        .addr    (address),
        .wr_data (wr_data),
        .rd_data (read_data)
    );

    // the busy flags hold off the macro's enables, so they take the sample reset only at an edge
    always @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            rake_busy <= 1'b0;
            est_busy <= 1'b0;
        end else begin
            rake_busy <= rake_grant | (rake_busy & rake_req);
            est_busy <= est_grant | est_skip | (est_busy & est_req);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rake_read <= 1'b0;
            est_read <= 1'b0;
            est_blank <= 1'b0;
            rake_rvalid <= 1'b0;
            est_rvalid <= 1'b0;
            est_blank_out <= 1'b0;
        end else begin
            rake_read <= rake_grant;
            est_read <= est_grant | est_skip;
            est_blank <= est_skip;
            rake_rvalid <= rake_read;
            est_rvalid <= est_read;
            est_blank_out <= est_blank;
        end
    end

    assign rake_rdata = read_data;
    assign est_rdata = est_blank_out ? 64'h0 : read_data;

endmodule
