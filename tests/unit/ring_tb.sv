// Ring and register unit testbench

`timescale 1ns / 1ps

module ring_tb;

    localparam real CLK_PERIOD = 8.695;
    localparam real RING_PERIOD = 50.0;
    localparam int LANES = 8;

    localparam logic [1:0] NOP = 2'd0;
    localparam logic [1:0] WRITE = 2'd1;
    localparam logic [1:0] READ = 2'd2;

    localparam logic [9:0] CTRL = 10'h3C0;
    localparam logic [9:0] SECTOR = 10'h3C1;
    localparam logic [9:0] CS_CTRL = 10'h3C2;
    localparam logic [9:0] STATUS = 10'h3C3;
    localparam logic [9:0] ID = 10'h3C4;
    localparam logic [9:0] GATE_A = 10'h380;
    localparam logic [9:0] TABLE_BASE = 10'h340;

    localparam int DONE = 75;
    localparam int IN_RESET = 74;
    localparam int LOST = 73;
    localparam int ISOLATED = 72;
    localparam int REJECTED = 71;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        ring_sdi = 1'b0;
    logic        ring_upd = 1'b0;
    logic        ring_sdo;

    logic        core_rst_n;
    logic        req_toggle;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [63:0] req_wdata;
    logic        ack_toggle;
    logic [63:0] ack_rdata;
    logic        cs_isolated;

    logic        cfg_run;
    logic [5:0]  cfg_law_count_m1;
    logic [3:0]  cfg_decim_m1;
    logic [3:0]  cfg_gain_shift;
    logic        cfg_isolate;

    logic        st_law_short = 1'b0;
    logic        st_law_long = 1'b0;
    logic        st_frame_error = 1'b0;
    logic        st_cs_overrun = 1'b0;
    logic        st_power_lost = 1'b0;
    logic        st_image_busy = 1'b0;
    logic        isolated = 1'b1;
    logic        pg_sync = 1'b1;
    logic        pwr_set_isolate = 1'b0;

    logic        grid_req;
    logic        grid_write;
    logic [9:0]  grid_addr;
    logic [63:0] grid_wdata;
    logic        grid_ack = 1'b0;
    logic [63:0] grid_rdata = '0;

    logic        cs_reg_req;
    logic        cs_reg_write;
    logic [6:0]  cs_reg_addr;
    logic [63:0] cs_reg_wdata;
    logic        cs_reg_ack = 1'b0;
    logic [63:0] cs_reg_rdata = '0;
    logic        cso_reg_ack;
    logic [63:0] cso_reg_rdata;

    int          errors = 0;
    int          grid_delay = 5;
    int          cs_delay = 3;
    int          grid_writes = 0;
    int          grid_reads = 0;
    int          grid_requests = 0;
    int          cs_requests = 0;
    int          cs_writes = 0;
    int          cut_requests = 0;
    logic [63:0] grid_memory [1024];
    logic [63:0] cs_memory [128];

    // Clocks
    always #(CLK_PERIOD / 2.0) clk = !clk;
    always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

    // Design under test
    reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    ring_node u_ring (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .ring_sdi(ring_sdi),
        .ring_upd(ring_upd),
        .ring_sdo(ring_sdo),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .ack_rdata(ack_rdata),
        .cs_isolated(cs_isolated)
    );

    reg_file #(
        .LANES(LANES)
    ) u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .ack_rdata(ack_rdata),
        .cs_isolated(cs_isolated),
        .cfg_run(cfg_run),
        .cfg_law_count_m1(cfg_law_count_m1),
        .cfg_decim_m1(cfg_decim_m1),
        .cfg_gain_shift(cfg_gain_shift),
        .cfg_isolate(cfg_isolate),
        .st_law_short(st_law_short),
        .st_law_long(st_law_long),
        .st_frame_error(st_frame_error),
        .st_cs_overrun(st_cs_overrun),
        .st_power_lost(st_power_lost),
        .st_image_busy(st_image_busy),
        .isolated(isolated),
        .pg_sync(pg_sync),
        .pwr_set_isolate(pwr_set_isolate),
        .grid_req(grid_req),
        .grid_write(grid_write),
        .grid_addr(grid_addr),
        .grid_wdata(grid_wdata),
        .grid_ack(grid_ack),
        .grid_rdata(grid_rdata),
        .cs_reg_req(cs_reg_req),
        .cs_reg_write(cs_reg_write),
        .cs_reg_addr(cs_reg_addr),
        .cs_reg_wdata(cs_reg_wdata),
        .cso_reg_ack(cso_reg_ack),
        .cso_reg_rdata(cso_reg_rdata)
    );

    // Partition clamp model
    assign cso_reg_ack = cs_reg_ack && pg_sync;
    assign cso_reg_rdata = pg_sync ? cs_reg_rdata : '0;

    // Grid port model
    initial begin
        foreach (grid_memory[i]) grid_memory[i] = 64'h0;
        forever begin
            @(negedge clk);
            grid_requests += int'(grid_req);
            if (grid_req && core_rst_n) begin
                logic        write;
                logic [9:0]  address;
                logic [63:0] data;
                write = grid_write;
                address = grid_addr;
                data = grid_wdata;
                repeat (grid_delay) begin
                    @(negedge clk);
                    if (!core_rst_n) break;
                end
                if (core_rst_n) begin
                    if (write) begin
                        grid_memory[address] = data;
                        grid_writes++;
                    end else begin
                        grid_reads++;
                    end
                    grid_rdata = grid_memory[address];
                    grid_ack = 1'b1;
                    @(negedge clk);
                    grid_ack = 1'b0;
                    grid_rdata = '0;
                end
            end
        end
    end

    // Partition register port model
    initial begin
        foreach (cs_memory[i]) cs_memory[i] = 64'h0;
        forever begin
            @(negedge clk);
            cs_requests += int'(cs_reg_req);
            if (cs_reg_req && core_rst_n) begin
                logic        write;
                logic [6:0]  address;
                logic [63:0] data;
                write = cs_reg_write;
                address = cs_reg_addr;
                data = cs_reg_wdata;
                repeat (cs_delay) begin
                    @(negedge clk);
                    if (!core_rst_n || !pg_sync) break;
                end
                if (core_rst_n && pg_sync) begin
                    if (write) begin
                        cs_memory[address] = data;
                        cs_writes++;
                    end
                    cs_reg_rdata = cs_memory[address];
                    cs_reg_ack = 1'b1;
                    @(negedge clk);
                    cs_reg_ack = 1'b0;
                    cs_reg_rdata = '0;
                end
            end
        end
    end

    // Watchdog
    initial begin
        #20ms;
        $display("UNIT FAIL watchdog expired");
        $finish;
    end

    function automatic logic [75:0] frame(input logic [1:0] command, input logic [9:0] address, input logic [63:0] data);
        return {command, address, data};
    endfunction

    task automatic check(input logic condition, input string text);
        if (!condition) begin
            errors++;
            $display("  error at %0t: %s", $time, text);
        end
    endtask

    // Response monitor
    // Capture the 76 bits that leave after each update, which is that update's response.
    logic [75:0] responses [$];
    int          updates = 0;

    initial begin
        forever begin
            @(posedge ring_clk);
            if (ring_upd) begin
                logic [75:0] captured;
                for (int i = 75; i >= 0; i--) begin
                    @(negedge ring_clk);
                    captured[i] = ring_sdo;
                end
                responses.push_back(captured);
            end
        end
    end

    task automatic get_response(input int index, output logic [75:0] response);
        while (responses.size() <= index) begin
            @(negedge ring_clk);
        end
        response = responses[index];
        check(!$isunknown(response), $sformatf("response %0d has unknown bits: %b", index, response));
    endtask

    // Shift one frame and update
    // index numbers the update. shifted_out gets the bits that left while the frame went in. With release_bit at
    // 0 or above, rst_n rises release_phase after the falling edge before that bit is shifted in. With
    // ring_reset_bit at 0 or above, ring_rst_n falls at the falling edge before that bit.
    task automatic exchange(input logic [75:0] data, output int index, input int release_bit = -1,
                            input real release_phase = 0.0);
        logic [75:0] shifted_out;
        exchange_out(data, index, shifted_out, release_bit, release_phase);
    endtask

    task automatic exchange_out(input logic [75:0] data, output int index, output logic [75:0] shifted_out,
                                input int release_bit = -1, input real release_phase = 0.0,
                                input int ring_reset_bit = -1);
        for (int i = 75; i >= 0; i--) begin
            @(negedge ring_clk);
            if (i == release_bit) begin
                #(release_phase);
                rst_n = 1'b1;
            end
            if (i == ring_reset_bit) begin
                ring_rst_n = 1'b0;
            end
            shifted_out[i] = ring_sdo;
            ring_sdi = data[i];
        end
        @(negedge ring_clk);
        ring_sdi = 1'b0;
        ring_upd = 1'b1;
        index = updates;
        updates++;
        @(negedge ring_clk);
        ring_upd = 1'b0;
    endtask

    // Write with its response
    task automatic ring_write(input logic [9:0] address, input logic [63:0] data);
        logic [75:0] response;
        int          index;
        exchange(frame(WRITE, address, data), index);
        get_response(index, response);
        check(!response[IN_RESET] && !response[REJECTED], $sformatf("write to 0x%03h was not executed", address));
    endtask

    // Read with its response
    task automatic ring_read(input logic [9:0] address, output logic [63:0] data);
        logic [75:0] response;
        int          index;
        exchange(frame(READ, address, 64'd0), index);
        get_response(index, response);
        check(!response[IN_RESET] && !response[REJECTED], $sformatf("read of 0x%03h was not executed", address));
        exchange(frame(NOP, 10'd0, 64'd0), index);
        get_response(index, response);
        check(response[DONE], $sformatf("read of 0x%03h not done", address));
        data = response[63:0];
    endtask

    task automatic expect_read(input logic [9:0] address, input logic [63:0] expected, input string name);
        logic [63:0] data;
        ring_read(address, data);
        check(data == expected, $sformatf("%s reads 0x%016h, expected 0x%016h", name, data, expected));
    endtask

    // Pulse one status event for a cycle
    typedef enum int {
        LAW_SHORT,
        LAW_LONG,
        FRAME_ERROR,
        CS_OVERRUN,
        POWER_LOST,
        SET_ISOLATE
    } event_t;

    task automatic pulse(input event_t name);
        @(negedge clk);
        set_event(name, 1'b1);
        @(negedge clk);
        set_event(name, 1'b0);
    endtask

    task automatic set_event(input event_t name, input logic value);
        case (name)
            LAW_SHORT: st_law_short = value;
            LAW_LONG: st_law_long = value;
            FRAME_ERROR: st_frame_error = value;
            CS_OVERRUN: st_cs_overrun = value;
            POWER_LOST: st_power_lost = value;
            default: pwr_set_isolate = value;
        endcase
    endtask

    // Apply both resets
    task automatic reset_all();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #7;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
    endtask

    // Expected register state
    logic [63:0] expect_ctrl;
    logic [63:0] expect_sector;
    logic [63:0] expect_cs_ctrl;

    task automatic expect_reset_values();
        expect_ctrl = 64'd0;
        expect_sector = 64'h3F;
        expect_cs_ctrl = 64'd1;
    endtask

    task automatic check_registers(input string when);
        expect_read(CTRL, expect_ctrl, {"CTRL ", when});
        expect_read(SECTOR, expect_sector, {"SECTOR ", when});
        expect_read(CS_CTRL, expect_cs_ctrl, {"CS_CTRL ", when});
    endtask

    // Register access
    task automatic test_registers();
        logic [63:0] data;
        $display("registers: reset values, ID, write and read back");
        expect_reset_values();
        check_registers("after reset");
        expect_read(ID, {32'd0, 16'h4A44, 8'd1, 8'(LANES)}, "ID");
        expect_read(STATUS, 64'h500, "STATUS after reset");
        ring_write(CTRL, 64'hFFFF_FFFF_FFFF_FFFF);
        expect_ctrl = 64'd1;
        ring_write(SECTOR, 64'hFFFF_FFFF_FFFF_FFFF);
        expect_sector = 64'h000F_0F3F;
        ring_write(CS_CTRL, 64'hFFFF_FFFF_FFFF_FFFE);
        expect_cs_ctrl = 64'd0;
        check_registers("after writes of ones");
        check(cfg_run && cfg_law_count_m1 == 6'd63 && cfg_decim_m1 == 4'hF && cfg_gain_shift == 4'hF && !cfg_isolate,
              "cfg outputs do not follow the registers");
        ring_write(SECTOR, 64'h0003_0512);
        expect_sector = 64'h0003_0512;
        ring_write(CTRL, 64'd0);
        expect_ctrl = 64'd0;
        check_registers("after second writes");
        check(cfg_law_count_m1 == 6'h12 && cfg_decim_m1 == 4'h5 && cfg_gain_shift == 4'h3, "SECTOR fields on cfg outputs");
        ring_write(ID, 64'd0);
        expect_read(ID, {32'd0, 16'h4A44, 8'd1, 8'(LANES)}, "ID after a write");
        ring_write(10'h3C8, 64'h1234);
        expect_read(10'h3C8, 64'd0, "unlisted address");
        expect_read(10'h339, 64'd0, "address past the grid");
        ring_read(10'h3FF, data);
        check(data == 64'd0, "address 0x3FF reads 0");
        check_registers("after writes to read-only and unlisted addresses");
    endtask

    // Status bits
    task automatic test_status();
        logic [75:0] response;
        int          index;
        $display("status: sticky bits, write one to clear, read-only bits");
        pulse(LAW_SHORT);
        pulse(FRAME_ERROR);
        pulse(POWER_LOST);
        expect_read(STATUS, 64'h515, "STATUS after three events");
        pulse(LAW_LONG);
        pulse(CS_OVERRUN);
        expect_read(STATUS, 64'h51F, "STATUS after five events");
        ring_write(STATUS, 64'h5);
        expect_read(STATUS, 64'h51A, "STATUS after clearing bits 0 and 2");
        ring_write(STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
        expect_read(STATUS, 64'h500, "STATUS after clearing all");

        // Raise an event in the cycle of its clearing write
        pulse(LAW_LONG);
        fork
            ring_write(STATUS, 64'h2);
            begin
                do @(negedge clk); while (u_regs.state != u_regs.DECODE);
                st_law_long = 1'b1;
                @(negedge clk);
                st_law_long = 1'b0;
            end
        join
        expect_read(STATUS, 64'h502, "STATUS after an event in the cycle of its clear");
        ring_write(STATUS, 64'h2);
        isolated = 1'b0;
        st_image_busy = 1'b1;
        expect_read(STATUS, 64'h600, "STATUS with image_busy and power");
        exchange(frame(NOP, 10'd0, 64'd0), index);
        get_response(index, response);
        check(!response[ISOLATED], "response reports isolated after it cleared");
        pg_sync = 1'b0;
        expect_read(STATUS, 64'h200, "STATUS with power off");
        pg_sync = 1'b1;
        st_image_busy = 1'b0;
        isolated = 1'b1;
        expect_read(STATUS, 64'h500, "STATUS isolated");
        exchange(frame(NOP, 10'd0, 64'd0), index);
        get_response(index, response);
        check(response[ISOLATED], "response does not report isolated");
        ring_write(CS_CTRL, 64'd0);
        expect_cs_ctrl = 64'd0;
        pulse(SET_ISOLATE);
        expect_cs_ctrl = 64'd1;
        check_registers("after the power sequencer set isolate");
    endtask

    // Grid and partition ports
    task automatic test_ports();
        logic [75:0] response;
        int          index;
        $display("ports: grid and partition accesses, partition off");
        grid_delay = 20;
        ring_write(10'd0, 64'h0123_4567_89AB_CDEF);
        ring_write(10'h338, 64'hFEDC_BA98_7654_3210);
        ring_write(10'd412, 64'h0000_0001_0ABC_0DEF);
        expect_read(10'd0, 64'h0123_4567_89AB_CDEF, "grid node 0");
        expect_read(10'h338, 64'hFEDC_BA98_7654_3210, "grid node 824");
        expect_read(10'd412, 64'h0000_0001_0ABC_0DEF, "grid node 412");
        check(grid_writes == 3 && grid_reads == 3, $sformatf("grid saw %0d writes and %0d reads", grid_writes, grid_reads));
        cs_delay = 7;
        ring_write(TABLE_BASE, 64'h0000_0000_0010_8000);
        ring_write(TABLE_BASE + 10'd63, 64'h0000_0000_0020_4000);
        ring_write(GATE_A, 64'h0000_0000_0100_0020);
        ring_write(GATE_A + 10'd1, 64'h0000_0000_0080_0200);
        check(cs_memory[0] == 64'h10_8000 && cs_memory[63] == 64'h20_4000, "table entries in the partition");
        check(cs_memory[64] == 64'h0100_0020 && cs_memory[65] == 64'h80_0200, "gate registers in the partition");
        expect_read(TABLE_BASE + 10'd63, 64'h20_4000, "table entry 63");
        expect_read(GATE_A + 10'd1, 64'h80_0200, "gate B");
        check(cs_writes == 4, $sformatf("partition saw %0d writes", cs_writes));
        pg_sync = 1'b0;
        expect_read(GATE_A, 64'd0, "gate A with the partition off");
        ring_write(GATE_A, 64'hFFFF);
        check(cs_writes == 4 && cs_memory[64] == 64'h0100_0020, "a write reached the partition while it was off");
        pg_sync = 1'b1;
        expect_read(GATE_A, 64'h0100_0020, "gate A with the partition on");

        // Drop power-good while an access waits
        cs_delay = 200;
        exchange(frame(READ, GATE_A, 64'd0), index);
        repeat (100) @(posedge clk);
        pg_sync = 1'b0;
        repeat (10) @(posedge ring_clk);
        exchange(frame(NOP, 10'd0, 64'd0), index);
        get_response(index, response);
        check(response[DONE] && response[63:0] == 64'd0, "an access cut by power loss did not complete with 0");
        pg_sync = 1'b1;
        cs_delay = 3;
        grid_delay = 5;
        expect_read(CTRL, expect_ctrl, "CTRL after the cut access");
    endtask

    // Rejection, core reset, lost requests
    task automatic test_handshake();
        logic [75:0] response;
        logic [63:0] data;
        int          first;
        int          second;
        $display("handshake: rejected, in_reset, lost");

        // Send a frame while a slow grid write is pending
        grid_delay = 700;
        exchange(frame(WRITE, 10'd5, 64'h55), first);
        exchange(frame(WRITE, CTRL, 64'd1), second);
        get_response(first, response);
        check(!response[REJECTED] && !response[IN_RESET], "grid write was not executed");
        get_response(second, response);
        check(response[REJECTED], "frame during a pending request was not rejected");
        check(!response[DONE], "pending request reported done");
        repeat (800) @(posedge clk);
        exchange(frame(NOP, 10'd0, 64'd0), first);
        get_response(first, response);
        check(!response[REJECTED], "rejected was not cleared once reported");
        check(response[DONE], "grid write not done");
        check(grid_memory[5] == 64'h55, "grid write lost");
        grid_delay = 5;
        check_registers("after a rejected write");

        // Send a frame during a long core reset
        rst_n = 1'b0;
        expect_reset_values();
        repeat (10) @(posedge ring_clk);
        exchange(frame(WRITE, CTRL, 64'd1), first);
        get_response(first, response);
        check(response[IN_RESET], "frame during rst_n did not report in_reset");
        check(response[DONE] && !response[LOST], "done or lost wrong during rst_n");

        // Serve the first update at the third edge of rst_n high, not at the second
        exchange(frame(READ, ID, 64'd0), first, 0);
        get_response(first, response);
        check(response[IN_RESET], "update at the second edge after rst_n was served");
        for (int phase = 0; phase < 5; phase++) begin
            rst_n = 1'b0;
            repeat (4) @(posedge ring_clk);
            exchange(frame(READ, ID, 64'd0), first, 1, real'(phase) * 6.0);
            get_response(first, response);
            check(!response[IN_RESET] && !response[REJECTED], $sformatf("update at the third edge after rst_n not served, phase %0d", phase));
            exchange(frame(NOP, 10'd0, 64'd0), first);
            get_response(first, response);
            check(response[63:0] == {32'd0, 16'h4A44, 8'd1, 8'(LANES)}, "first read after rst_n returned wrong data");
        end
        check_registers("after rst_n during a frame");

        // Cut a pending request with rst_n
        grid_delay = 700;
        exchange(frame(WRITE, 10'd6, 64'h66), first);
        repeat (40) @(posedge clk);
        #3;
        rst_n = 1'b0;
        #150;
        rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        exchange(frame(NOP, 10'd0, 64'd0), first);
        exchange(frame(NOP, 10'd0, 64'd0), second);
        get_response(first, response);
        check(response[LOST], "request cut by rst_n not reported lost");
        check(response[DONE] && !response[IN_RESET], "done or in_reset wrong after a cut");
        get_response(second, response);
        check(!response[LOST], "lost was not cleared once reported");
        check(grid_memory[6] == 64'h0, "a cut grid write took effect");
        grid_delay = 5;
        ring_read(10'd5, data);
        check(data == 64'h55, "grid node 5 changed");
    endtask

    // One transfer with a reset at a given offset
    // The reset starts offset core cycles after the update edge of a grid write, with a sub-cycle phase. Both
    // resets together leave lost open, because the ring reset clears the record of the cut request.
    typedef enum int {
        RING_RESET,
        CORE_RESET,
        BOTH_RESETS
    } reset_kind_t;

    task automatic transfer_with_reset(input reset_kind_t kind, input int offset, input real phase);
        logic [75:0] response;
        logic [63:0] value;
        int          index;
        int          writes_before;
        int          requests_before;
        int          requests;
        bit          completed;
        value = {32'hA5A5_0000, 16'(offset), 14'd0, 2'(kind)};
        writes_before = grid_writes;
        requests_before = grid_requests + cs_requests;
        exchange(frame(WRITE, 10'd100, value), index);
        repeat (offset) @(posedge clk);
        #(phase);
        completed = u_ring.ack_seen == u_ring.req_toggle;
        if (kind == RING_RESET) begin
            ring_rst_n = 1'b0;
            repeat (3) @(posedge ring_clk);
            #(phase);
            ring_rst_n = 1'b1;
        end else begin
            rst_n = 1'b0;
            ring_rst_n = kind == CORE_RESET;
            #150;
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end
        repeat (30) @(posedge ring_clk);
        exchange(frame(NOP, 10'd0, 64'd0), index);
        get_response(index, response);
        check(response[DONE] && !response[IN_RESET] && !response[REJECTED], $sformatf("offset %0d: transfer state wrong", offset));
        requests = grid_requests + cs_requests - requests_before;
        if (kind == RING_RESET) begin
            check(!response[LOST], $sformatf("offset %0d: ring reset reported a loss", offset));
            check(grid_writes == writes_before + 1, $sformatf("offset %0d: %0d grid writes after a ring reset", offset, grid_writes - writes_before));
            check(grid_memory[100] == value, $sformatf("offset %0d: grid node holds 0x%016h", offset, grid_memory[100]));
            check(requests == 1, $sformatf("offset %0d: %0d port requests for one write", offset, requests));
        end else begin
            if (kind == CORE_RESET) begin
                cut_requests += int'(!completed);
                check(response[LOST] == !completed, $sformatf("offset %0d: lost is %0d, completed %0d", offset, response[LOST], completed));
            end else begin
                check(!response[LOST], $sformatf("offset %0d: lost reported after both resets", offset));
            end
            check(grid_writes - writes_before <= 1, $sformatf("offset %0d: %0d grid writes after rst_n", offset, grid_writes - writes_before));
            check(!completed || grid_writes == writes_before + 1, $sformatf("offset %0d: completed write missing", offset));
            check(requests <= 1 && requests >= grid_writes - writes_before, $sformatf("offset %0d: %0d port requests for one write", offset, requests));
            expect_reset_values();
        end
        check_registers($sformatf("after a reset at offset %0d", offset));
    endtask

    // Resets in each cycle of a transfer
    task automatic test_reset_sweep();
        $display("sweep: ring_rst_n alone in each core cycle of a transfer");
        grid_delay = 12;
        ring_write(CTRL, 64'd1);
        expect_ctrl = 64'd1;
        ring_write(SECTOR, 64'h0002_0304);
        expect_sector = 64'h0002_0304;
        for (int offset = 0; offset < 72; offset++) begin
            transfer_with_reset(RING_RESET, offset, real'(offset % 8) * 1.05);
        end
        $display("sweep: rst_n alone in each core cycle of a transfer");
        for (int offset = 0; offset < 72; offset++) begin
            transfer_with_reset(CORE_RESET, offset, real'(offset % 8) * 1.05);
        end
        $display("sweep: rst_n cut %0d of 72 transfers while pending", cut_requests);
        $display("sweep: both resets in each core cycle of a transfer");
        for (int offset = 0; offset < 72; offset++) begin
            transfer_with_reset(BOTH_RESETS, offset, real'(offset % 8) * 1.05);
        end
        grid_delay = 5;
    endtask

    // Ring resets after completed writes
    task automatic test_ring_reset_after_write();
        int requests_before;
        $display("ring reset after completed writes creates no transfer");
        ring_write(CTRL, 64'd1);
        expect_ctrl = 64'd1;
        ring_write(10'd0, 64'hDEAD);
        requests_before = grid_requests + cs_requests;
        for (int repetition = 0; repetition < 4; repetition++) begin
            ring_rst_n = 1'b0;
            repeat (3 + repetition) @(posedge ring_clk);
            #11;
            ring_rst_n = 1'b1;
            repeat (40) @(posedge ring_clk);
            check(grid_requests + cs_requests == requests_before, "a ring reset created a port access");
            check(cfg_run, "a ring reset changed CTRL");
        end
        check_registers("after ring resets alone");
    endtask

    // A ring reset that reaches the update edge
    task automatic test_ring_reset_at_update();
        logic [75:0] shifted_out;
        int          index;
        int          requests_before;
        $display("ring reset at an update edge, shift path cleared");
        ring_write(CTRL, 64'd1);
        expect_ctrl = 64'd1;
        requests_before = grid_requests + cs_requests;
        exchange_out(frame(WRITE, CTRL, 64'hFFFF_FFFF_FFFF_FFFE), index, shifted_out, -1, 0.0, 1);
        repeat (2) @(posedge ring_clk);
        #5;
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        exchange_out(frame(WRITE, 10'd7, 64'h77), index, shifted_out);
        check(shifted_out == 76'd0, "ring reset did not clear the shift path");
        exchange(frame(NOP, 10'd0, 64'd0), index);
        check(grid_requests + cs_requests == requests_before + 1, "ring reset at the update changed the port accesses");
        check(grid_memory[7] == 64'h77, "first frame after the ring reset was not served");
        check_registers("after a ring reset at an update");
    endtask

    // Both resets together at minimum length
    task automatic test_resets_together();
        logic [75:0] response;
        logic [75:0] shifted_out;
        int          index;
        $display("resets together at minimum length, first access after");
        for (int phase = 0; phase < 5; phase++) begin
            #(real'(phase) * 9.3);
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #150;
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            expect_reset_values();
            repeat (2) @(posedge ring_clk);
            exchange_out(frame(READ, ID, 64'd0), index, shifted_out);
            check(shifted_out == 76'd0, "shift path not cleared by the ring reset");
            get_response(index, response);
            check(!response[IN_RESET] && !response[REJECTED] && !response[LOST], "first frame after both resets not served");
            exchange(frame(NOP, 10'd0, 64'd0), index);
            get_response(index, response);
            check(response[63:0] == {32'd0, 16'h4A44, 8'd1, 8'(LANES)}, "first read after both resets wrong");
        end
        check_registers("after both resets");
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("ring unit testbench: ring_clk %0.1f ns, clk %0.3f ns", RING_PERIOD, CLK_PERIOD);
        reset_all();
        test_registers();
        test_status();
        test_ports();
        test_handshake();
        test_ring_reset_after_write();
        test_reset_sweep();
        test_ring_reset_at_update();
        test_resets_together();
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
