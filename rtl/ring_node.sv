// Ring node

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        ring_sdi,
    input  logic        ring_upd,
    output logic        ring_sdo,
    output logic        req_toggle,
    output logic        req_write,
    output logic [9:0]  req_addr,
    output logic [63:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [63:0] ack_rdata,
    input  logic        cs_isolated
);

    localparam logic [1:0] COMMAND_WRITE = 2'd1;
    localparam logic [1:0] COMMAND_READ = 2'd2;

    // The synchronised core reset doubles as the core state, which lint reads as a data use.
    /* verilator lint_off SYNCASYNCNET */
    logic        handshake_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic        ring_active;
    logic        in_reset;
    logic        isolated_ring;
    logic        ack_ring;
    logic        ack_seen;
    logic [75:0] shift;
    logic [75:0] response;
    logic [63:0] read_data;
    logic        request;
    logic        update;
    logic        pending;
    logic        completion;
    logic        execute;
    logic        rejected;
    logic        request_open;
    logic        lost;

    // Core reset into ring_clk
    reset_sync u_reset_sync (
        .clk(ring_clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(handshake_rst_n)
    );

    // Ring reset, synchronised on both edges
    // This synchroniser has no reset, because rst_n must not hide a ring reset given at the same time.
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_ring_reset_sync (
        .clk(ring_clk),
        .rst_n(1'b1),
        .d(ring_rst_n),
        .q(ring_active)
    );

    // Core state into ring_clk
    // The core leaves reset two clk edges after rst_n rises, always before the ring side, so the ring side's own
    // reset tells whether the core is in reset. A synchronised copy of the core's state would arrive an edge late.
    assign in_reset = !handshake_rst_n;

    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_isolated_sync (
        .clk(ring_clk),
        .rst_n(handshake_rst_n),
        .d(cs_isolated),
        .q(isolated_ring)
    );

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_ack_sync (
        .clk(ring_clk),
        .rst_n(handshake_rst_n),
        .d(ack_toggle),
        .q(ack_ring)
    );

    // Frame decode
    assign request = shift[75:74] == COMMAND_WRITE || shift[75:74] == COMMAND_READ;
    assign update = ring_upd && ring_active;
    assign pending = req_toggle != ack_seen;
    assign completion = ack_ring != ack_seen;
    assign execute = update && request && !in_reset && !pending;
    assign rejected = update && request && !in_reset && pending;

    // Response
    assign response = {!pending, in_reset, lost, isolated_ring, rejected, 7'd0, read_data};

    // Shift path
    always_ff @(posedge ring_clk) begin
        if (!ring_active) begin
            shift <= '0;
        end else if (ring_upd) begin
            shift <= response;
        end else begin
            shift <= {shift[74:0], ring_sdi};
        end
    end

    assign ring_sdo = shift[75];

    // Request toggle and held frame
    always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            req_toggle <= 1'b0;
            req_write <= 1'b0;
            req_addr <= '0;
            req_wdata <= '0;
        end else if (execute) begin
            req_toggle <= !req_toggle;
            req_write <= shift[75:74] == COMMAND_WRITE;
            req_addr <= shift[73:64];
            req_wdata <= shift[63:0];
        end
    end

    // Acknowledge and held response
    always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            ack_seen <= 1'b0;
            read_data <= '0;
        end else if (completion) begin
            ack_seen <= ack_ring;
            read_data <= ack_rdata;
        end
    end

    // Requests lost to a core reset
    // These two flops survive rst_n, because they record the request that it cut, and only the ring reset clears
    // them. request_open is cleared one edge after lost is set, so that lost never misses the asynchronous fall of
    // pending.
    always_ff @(posedge ring_clk) begin
        if (!ring_active) begin
            request_open <= 1'b0;
            lost <= 1'b0;
        end else begin
            request_open <= execute || (request_open && !completion && !(lost && !pending));
            lost <= (lost && !update) || (request_open && !pending && !lost);
        end
    end

endmodule
