// Register file

module reg_file #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // Ring requests
    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [9:0]  req_addr,
    input  logic [63:0] req_wdata,
    output logic        ack_toggle,
    output logic [63:0] ack_rdata,
    output logic        cs_isolated,

    // Configuration
    output logic        cfg_run,
    output logic [5:0]  cfg_law_count_m1,
    output logic [3:0]  cfg_decim_m1,
    output logic [3:0]  cfg_gain_shift,
    output logic        cfg_isolate,

    // Status
    input  logic        st_law_short,
    input  logic        st_law_long,
    input  logic        st_frame_error,
    input  logic        st_cs_overrun,
    input  logic        st_power_lost,
    input  logic        st_image_busy,
    input  logic        isolated,
    input  logic        pg_sync,
    input  logic        cs_ready,
    input  logic        pwr_set_isolate,

    // Grid port
    output logic        grid_req,
    output logic        grid_write,
    output logic [9:0]  grid_addr,
    output logic [63:0] grid_wdata,
    input  logic        grid_ack,
    input  logic [63:0] grid_rdata,

    // Partition register port
    output logic        cs_reg_req,
    output logic        cs_reg_write,
    output logic [6:0]  cs_reg_addr,
    output logic [63:0] cs_reg_wdata,
    input  logic        cso_reg_ack,
    input  logic [63:0] cso_reg_rdata
);

    localparam logic [9:0] GRID_LAST = 10'h338;
    localparam logic [9:0] ADDRESS_CTRL = 10'h3C0;
    localparam logic [9:0] ADDRESS_SECTOR = 10'h3C1;
    localparam logic [9:0] ADDRESS_CS_CTRL = 10'h3C2;
    localparam logic [9:0] ADDRESS_STATUS = 10'h3C3;
    localparam logic [9:0] ADDRESS_ID = 10'h3C4;
    localparam logic [7:0] ID_VERSION = 8'd1;
    localparam logic [15:0] ID_MAGIC = 16'h4A44;
    localparam logic [7:0] ID_LANES = 8'(LANES);

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        GRID_WAIT,
        CS_WAIT,
        CS_HOLD,
        CS_CONFIRM
    } state_t;

    state_t      state;
    logic        req_core;
    logic        req_seen;
    logic        start;
    logic        frame_write;
    logic [9:0]  frame_addr;
    logic [63:0] frame_wdata;
    logic        is_grid;
    logic        is_table;
    logic        is_gate;
    logic        is_partition;
    logic        local_write;
    logic        local_done;
    logic        partition_off;
    logic        grid_done;
    logic        port_ack;
    logic [63:0] port_rdata;
    logic        partition_taken;
    logic        partition_done;
    logic        complete;
    logic [4:0]  sticky;
    logic [4:0]  sticky_set;
    logic [63:0] local_rdata;

    // Request toggle into clk
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(req_toggle),
        .q(req_core)
    );

    assign start = state == IDLE && req_core != req_seen;

    // Isolated state for the ring synchroniser
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_isolated <= 1'b1;
        end else begin
            cs_isolated <= isolated;
        end
    end

    // Capture the held frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
            frame_write <= 1'b0;
            frame_addr <= '0;
            frame_wdata <= '0;
        end else if (start) begin
            req_seen <= req_core;
            frame_write <= req_write;
            frame_addr <= req_addr;
            frame_wdata <= req_wdata;
        end
    end

    // Address decode
    assign is_grid = frame_addr <= GRID_LAST;
    assign is_table = frame_addr[9:6] == 4'b1101;
    assign is_gate = frame_addr[9:1] == 9'h1C0;
    assign is_partition = is_table || is_gate;

    // Capture the partition port
    // The port's clamps close on the raw power-good at any time, so these flops alone sample the port. An access
    // then waits two cycles, until pg_sync shows whether power-good was still high one edge after the capture.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_ack <= 1'b0;
            port_rdata <= '0;
        end else begin
            port_ack <= cso_reg_ack;
            port_rdata <= cso_reg_rdata;
        end
    end

    // Completion
    assign local_done = state == DECODE && !is_grid && !is_partition;
    assign partition_off = state == DECODE && is_partition && !cs_ready;
    assign grid_done = state == GRID_WAIT && grid_ack;
    assign partition_taken = state == CS_WAIT && (port_ack || !cs_ready);
    assign partition_done = state == CS_CONFIRM;
    assign complete = local_done || partition_off || grid_done || partition_done;
    assign local_write = local_done && frame_write;

    // Access sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (is_grid) begin
                        state <= GRID_WAIT;
                    end else if (is_partition && cs_ready) begin
                        state <= CS_WAIT;
                    end else begin
                        state <= IDLE;
                    end
                end
                GRID_WAIT: begin
                    if (grid_done) begin
                        state <= IDLE;
                    end
                end
                CS_WAIT: begin
                    if (partition_taken) begin
                        state <= CS_HOLD;
                    end
                end
                CS_HOLD: begin
                    state <= CS_CONFIRM;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Grid and partition requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_req <= 1'b0;
            cs_reg_req <= 1'b0;
            cs_reg_addr <= '0;
        end else begin
            grid_req <= state == DECODE && is_grid;
            cs_reg_req <= state == DECODE && is_partition && cs_ready;
            if (state == DECODE) begin
                cs_reg_addr <= is_gate ? {6'b100000, frame_addr[0]} : {1'b0, frame_addr[5:0]};
            end
        end
    end

    assign grid_write = frame_write;
    assign grid_addr = frame_addr;
    assign grid_wdata = frame_wdata;
    assign cs_reg_write = frame_write;
    assign cs_reg_wdata = frame_wdata;

    // Control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run <= 1'b0;
            cfg_law_count_m1 <= 6'd63;
            cfg_decim_m1 <= '0;
            cfg_gain_shift <= '0;
        end else if (local_write) begin
            if (frame_addr == ADDRESS_CTRL) begin
                cfg_run <= frame_wdata[0];
            end
            if (frame_addr == ADDRESS_SECTOR) begin
                cfg_law_count_m1 <= frame_wdata[5:0];
                cfg_decim_m1 <= frame_wdata[11:8];
                cfg_gain_shift <= frame_wdata[19:16];
            end
        end
    end

    // Isolate request
    // A power loss sets isolate even against a ring write in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_isolate <= 1'b1;
        end else if (pwr_set_isolate) begin
            cfg_isolate <= 1'b1;
        end else if (local_write && frame_addr == ADDRESS_CS_CTRL) begin
            cfg_isolate <= frame_wdata[0];
        end
    end

    // Sticky status bits
    // A new event wins over a write of 1 that clears its bit in the same cycle.
    assign sticky_set = {st_power_lost, st_cs_overrun, st_frame_error, st_law_long, st_law_short};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else if (local_write && frame_addr == ADDRESS_STATUS) begin
            sticky <= (sticky & ~frame_wdata[4:0]) | sticky_set;
        end else begin
            sticky <= sticky | sticky_set;
        end
    end

    // Local read data
    always_comb begin
        local_rdata = '0;
        case (frame_addr)
            ADDRESS_CTRL: local_rdata[0] = cfg_run;
            ADDRESS_SECTOR: local_rdata[19:0] = {cfg_gain_shift, 4'd0, cfg_decim_m1, 2'd0, cfg_law_count_m1};
            ADDRESS_CS_CTRL: local_rdata[0] = cfg_isolate;
            ADDRESS_STATUS: local_rdata[10:0] = {pg_sync, st_image_busy, isolated, 3'd0, sticky};
            ADDRESS_ID: local_rdata[31:0] = {ID_MAGIC, ID_VERSION, ID_LANES};
            default: local_rdata = '0;
        endcase
    end

    // Held read data and acknowledge
    // A partition read keeps its captured data only if pg_sync is high at completion, else it returns 0. The
    // capture reads 0 once cs_ready has fallen, because the clamps closed with pg_sync a cycle earlier.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_toggle <= 1'b0;
            ack_rdata <= '0;
        end else if (complete) begin
            ack_toggle <= !ack_toggle;
            if (!frame_write) begin
                if (grid_done) begin
                    ack_rdata <= grid_rdata;
                end else if (local_done) begin
                    ack_rdata <= local_rdata;
                end else if (!partition_done || !pg_sync) begin
                    ack_rdata <= '0;
                end
            end
        end else if (partition_taken && !frame_write) begin
            ack_rdata <= port_rdata;
        end
    end

endmodule
