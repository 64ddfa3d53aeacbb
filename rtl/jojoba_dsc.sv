// Sectorial scan converter top

module jojoba_dsc #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] s_beam_tdata,
    input  logic        s_beam_tvalid,
    output logic        s_beam_tready,
    input  logic        s_beam_tlast,
    input  logic        s_beam_tuser,

    output logic [63:0] m_pix_tdata,
    output logic        m_pix_tvalid,
    input  logic        m_pix_tready,
    output logic        m_pix_tlast,
    output logic [15:0] m_pix_tuser,

    output logic [63:0] m_cs_tdata,
    output logic        m_cs_tvalid,
    input  logic        m_cs_tready,
    output logic        m_cs_tlast,
    output logic [15:0] m_cs_tuser,

    input  logic        enc_step,
    input  logic        cs_pwr_good,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_sdi,
    output logic        ring_sdo,
    input  logic        ring_upd,

    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0] scan_out
);

    // Core reset
    // The power sequencer combines it with power-good into the partition's reset, which lint reads as a data use.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    // Configuration and status
    logic       cfg_run;
    logic [5:0] cfg_law_count_m1;
    logic [3:0] cfg_decim_m1;
    logic [3:0] cfg_gain_shift;
    logic       cfg_isolate;
    logic       st_law_short;
    logic       st_law_long;
    logic       st_frame_error;
    logic       st_image_busy;

    // Ingest to store
    logic        wb_push;
    logic [63:0] wb_word;
    logic [2:0]  wb_bank;
    logic [8:0]  wb_addr;
    logic        wb_room;
    logic        fill_half;
    logic        fill_ok;
    logic        fill_start;
    logic        fill_done;
    logic [1:0][5:0] half_law_count_m1;

    // Image start and release
    logic rd_ready;
    logic rd_ready_half;
    logic rd_take;
    logic rd_release;
    logic rd_release_half;

    // Store reads
    logic [7:0]       rd_bank_en;
    logic [7:0][8:0]  rd_bank_addr;
    logic             wb_stall;
    logic [7:0][63:0] rd_data;

    // Vertical to horizontal stage
    logic        cell_valid;
    logic [8:0]  cell_y;
    logic [4:0]  cell_c;
    logic [21:0] cell_l0;
    logic [21:0] cell_s0;
    logic        cell_o0;
    logic [21:0] cell_l1;
    logic [21:0] cell_s1;
    logic        cell_o1;
    logic        cell_half;
    logic        cell_last;
    logic        cell_credit;

    // Ring handshake
    logic        req_toggle;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [63:0] req_wdata;
    logic        ack_toggle;
    logic [63:0] ack_rdata;
    logic        cs_isolated;

    // Grid port
    logic        grid_req;
    logic        grid_write;
    logic [9:0]  grid_addr;
    logic [63:0] grid_wdata;
    logic        grid_ack;
    logic [63:0] grid_rdata;

    // Sample stream to the partition
    logic        smp_valid;
    logic [15:0] smp_data;
    logic [5:0]  smp_law;
    logic        smp_first;
    logic        smp_last;
    logic        cs_smp_valid;
    logic [15:0] cs_smp_data;
    logic [5:0]  cs_smp_law;
    logic        cs_smp_first;
    logic        cs_smp_last;
    logic        enc_step_in;
    logic        cs_step;

    // Power sequencing
    logic pg_sync;
    logic pg_capture;
    logic cs_ready;
    logic isolated;
    logic cs_rst_n;
    logic cs_clk;
    logic clamp_en_stream;
    logic clamp_en_port;
    logic pwr_set_isolate;
    logic st_power_lost;
    logic slice_idle;

    // Partition register port
    logic        cs_reg_req;
    logic        cs_reg_write;
    logic [6:0]  cs_reg_addr;
    logic [63:0] cs_reg_wdata;
    logic        cs_tready;

    // Partition outputs before and after the clamps
    logic [3:0]  cso_scan_out;
    logic        cso_reg_ack;
    logic [63:0] cso_reg_rdata;
    logic        cso_tvalid;
    logic [63:0] cso_tdata;
    logic [15:0] cso_tuser;
    logic        cso_idle;
    logic        cso_overrun;
    logic [3:0]  clamped_scan_out;
    logic        clamped_reg_ack;
    logic [63:0] clamped_reg_rdata;
    logic        clamped_tvalid;
    logic [63:0] clamped_tdata;
    logic [15:0] clamped_tuser;
    logic        clamped_idle;
    logic        clamped_overrun;

    // Core reset synchroniser
    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // Imaging path
    ingest u_ingest (
        .clk(clk),
        .rst_n(core_rst_n),
        .cfg_law_count_m1(cfg_law_count_m1),
        .cfg_decim_m1(cfg_decim_m1),
        .cfg_gain_shift(cfg_gain_shift),
        .s_beam_tdata(s_beam_tdata),
        .s_beam_tvalid(s_beam_tvalid),
        .s_beam_tready(s_beam_tready),
        .s_beam_tlast(s_beam_tlast),
        .s_beam_tuser(s_beam_tuser),
        .wb_push(wb_push),
        .wb_word(wb_word),
        .wb_bank(wb_bank),
        .wb_addr(wb_addr),
        .wb_room(wb_room),
        .fill_half(fill_half),
        .fill_ok(fill_ok),
        .fill_start(fill_start),
        .fill_done(fill_done),
        .half_law_count_m1(half_law_count_m1),
        .smp_valid(smp_valid),
        .smp_data(smp_data),
        .smp_law(smp_law),
        .smp_first(smp_first),
        .smp_last(smp_last),
        .st_law_short(st_law_short),
        .st_law_long(st_law_long),
        .st_frame_error(st_frame_error)
    );

    sector_store u_store (
        .clk(clk),
        .rst_n(core_rst_n),
        .wb_push(wb_push),
        .wb_word(wb_word),
        .wb_bank(wb_bank),
        .wb_addr(wb_addr),
        .wb_room(wb_room),
        .fill_half(fill_half),
        .fill_ok(fill_ok),
        .fill_start(fill_start),
        .fill_done(fill_done),
        .rd_ready(rd_ready),
        .rd_ready_half(rd_ready_half),
        .rd_take(rd_take),
        .rd_release(rd_release),
        .rd_release_half(rd_release_half),
        .rd_bank_en(rd_bank_en),
        .rd_bank_addr(rd_bank_addr),
        .wb_stall(wb_stall),
        .rd_data(rd_data)
    );

    vcoord u_vcoord (
        .clk(clk),
        .rst_n(core_rst_n),
        .cfg_run(cfg_run),
        .rd_ready(rd_ready),
        .rd_ready_half(rd_ready_half),
        .rd_take(rd_take),
        .rd_release(rd_release),
        .rd_release_half(rd_release_half),
        .st_image_busy(st_image_busy),
        .cell_valid(cell_valid),
        .cell_y(cell_y),
        .cell_c(cell_c),
        .cell_l0(cell_l0),
        .cell_s0(cell_s0),
        .cell_o0(cell_o0),
        .cell_l1(cell_l1),
        .cell_s1(cell_s1),
        .cell_o1(cell_o1),
        .cell_half(cell_half),
        .cell_last(cell_last),
        .cell_credit(cell_credit),
        .grid_req(grid_req),
        .grid_write(grid_write),
        .grid_addr(grid_addr),
        .grid_wdata(grid_wdata),
        .grid_ack(grid_ack),
        .grid_rdata(grid_rdata)
    );

    imaging_core #(
        .LANES(LANES)
    ) u_imaging (
        .clk(clk),
        .rst_n(core_rst_n),
        .half_law_count_m1(half_law_count_m1),
        .cell_valid(cell_valid),
        .cell_y(cell_y),
        .cell_c(cell_c),
        .cell_l0(cell_l0),
        .cell_s0(cell_s0),
        .cell_o0(cell_o0),
        .cell_l1(cell_l1),
        .cell_s1(cell_s1),
        .cell_o1(cell_o1),
        .cell_half(cell_half),
        .cell_last(cell_last),
        .cell_credit(cell_credit),
        .rd_bank_en(rd_bank_en),
        .rd_bank_addr(rd_bank_addr),
        .wb_stall(wb_stall),
        .rd_data(rd_data),
        .rd_release(rd_release),
        .rd_release_half(rd_release_half),
        .m_pix_tvalid(m_pix_tvalid),
        .m_pix_tready(m_pix_tready),
        .m_pix_tdata(m_pix_tdata),
        .m_pix_tuser(m_pix_tuser),
        .m_pix_tlast(m_pix_tlast)
    );

    // Ring and registers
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
        .st_cs_overrun(clamped_overrun),
        .st_power_lost(st_power_lost),
        .st_image_busy(st_image_busy),
        .isolated(isolated),
        .pg_sync(pg_sync),
        .cs_ready(cs_ready),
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
        .cso_reg_ack(clamped_reg_ack),
        .cso_reg_rdata(clamped_reg_rdata)
    );

    // Power sequencer and partition clock
    power_seq u_pwr (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .cs_pwr_good(cs_pwr_good),
        .cfg_isolate(cfg_isolate),
        .cso_idle(clamped_idle),
        .slice_idle(slice_idle),
        .pg_sync(pg_sync),
        .pg_capture(pg_capture),
        .cs_ready(cs_ready),
        .isolated(isolated),
        .cs_rst_n(cs_rst_n),
        .cs_clk(cs_clk),
        .clamp_en_stream(clamp_en_stream),
        .clamp_en_port(clamp_en_port),
        .pwr_set_isolate(pwr_set_isolate),
        .st_power_lost(st_power_lost)
    );

    // Sample stream and encoder step to the partition
    // The step takes two stages and the samples one more after the ingest's, so both arrive with equal delay.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cs_smp_valid <= 1'b0;
            cs_smp_first <= 1'b0;
            cs_smp_last <= 1'b0;
            enc_step_in <= 1'b0;
            cs_step <= 1'b0;
        end else begin
            cs_smp_valid <= smp_valid;
            cs_smp_first <= smp_first;
            cs_smp_last <= smp_last;
            enc_step_in <= enc_step;
            cs_step <= enc_step_in;
        end
    end

    always_ff @(posedge clk) begin
        if (smp_valid) begin
            cs_smp_data <= smp_data;
            cs_smp_law <= smp_law;
        end
    end

    // C-scan partition
    cscan u_cscan (
        .clk(cs_clk),
        .rst_n(cs_rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out(cso_scan_out),
        .cs_smp_valid(cs_smp_valid),
        .cs_smp_data(cs_smp_data),
        .cs_smp_law(cs_smp_law),
        .cs_smp_first(cs_smp_first),
        .cs_smp_last(cs_smp_last),
        .cs_step(cs_step),
        .cs_isolate(cfg_isolate),
        .cs_tready(cs_tready),
        .cs_reg_req(cs_reg_req),
        .cs_reg_write(cs_reg_write),
        .cs_reg_addr(cs_reg_addr),
        .cs_reg_wdata(cs_reg_wdata),
        .cso_reg_ack(cso_reg_ack),
        .cso_reg_rdata(cso_reg_rdata),
        .cso_tvalid(cso_tvalid),
        .cso_tdata(cso_tdata),
        .cso_tuser(cso_tuser),
        .cso_idle(cso_idle),
        .cso_overrun(cso_overrun)
    );

    // Partition output clamps
    cs_clamps u_clamp (
        .clamp_en_stream(clamp_en_stream),
        .clamp_en_port(clamp_en_port),
        .scan_out(cso_scan_out),
        .cso_reg_ack(cso_reg_ack),
        .cso_reg_rdata(cso_reg_rdata),
        .cso_tvalid(cso_tvalid),
        .cso_tdata(cso_tdata),
        .cso_tuser(cso_tuser),
        .cso_idle(cso_idle),
        .cso_overrun(cso_overrun),
        .clamped_scan_out(clamped_scan_out),
        .clamped_reg_ack(clamped_reg_ack),
        .clamped_reg_rdata(clamped_reg_rdata),
        .clamped_tvalid(clamped_tvalid),
        .clamped_tdata(clamped_tdata),
        .clamped_tuser(clamped_tuser),
        .clamped_idle(clamped_idle),
        .clamped_overrun(clamped_overrun)
    );

    // C-scan output slice
    cscan_out u_csout (
        .clk(clk),
        .rst_n(core_rst_n),
        .pg_sync(pg_sync),
        .pg_capture(pg_capture),
        .cso_tvalid(clamped_tvalid),
        .cso_tdata(clamped_tdata),
        .cso_tuser(clamped_tuser),
        .cs_tready(cs_tready),
        .m_cs_tvalid(m_cs_tvalid),
        .m_cs_tready(m_cs_tready),
        .m_cs_tdata(m_cs_tdata),
        .m_cs_tlast(m_cs_tlast),
        .m_cs_tuser(m_cs_tuser),
        .slice_idle(slice_idle)
    );

    // Scan outputs
    // The core chains are stitched after synthesis, so only the partition's outputs are wired here.
    assign scan_out = {clamped_scan_out, 20'd0};

endmodule
