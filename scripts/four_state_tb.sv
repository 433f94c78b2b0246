// Four-state bench: every control output must be 0 or 1 once the resets end
`timescale 1ns / 1ps

module four_state_tb;

  localparam int RESET_TCK_EDGES = 8;
  localparam int READY_TIMEOUT = 2000;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #0.5555 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  // ports, every input at a known value
  logic        ic_ptr_valid;
  logic [1:0]  ic_ptr_kind;
  logic [47:5] ic_ptr_addr;
  logic [1:0]  ic_ptr_way;
  logic        ic_ptr_restart;
  logic        ic_stall = 1'b0;
  logic        ic_rsp_valid = 1'b0;
  logic        ic_rsp_badway = 1'b0;
  logic [47:5] ic_rsp_addr = '0;
  logic [1:0]  ic_rsp_way = '0;
  logic [7:0]  ic_rsp_predecode = '0;
  logic [2:0]  ic_rsp_entry = '0;

  logic        ex0_valid = 1'b0;
  logic [8:0]  ex0_tag = '0;
  logic        ex0_taken = 1'b0;
  logic [47:0] ex0_target = '0;
  logic        ex1_valid = 1'b0;
  logic [8:0]  ex1_tag = '0;
  logic        ex1_taken = 1'b0;
  logic [47:0] ex1_target = '0;
  logic        ex_mispredict_valid;
  logic [8:0]  ex_mispredict_tag;

  logic        rt_commit_valid = 1'b0;
  logic [5:0]  rt_commit_tag = '0;
  logic        rt_flush_valid = 1'b0;
  logic [47:0] rt_flush_target = '0;
  logic        rt_flush_refetch = 1'b0;
  logic        rt_ready;

  logic        dec_valid;
  logic [8:0]  dec_tag;
  logic [7:0]  dec_taken_mask;

  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;

  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  logic [15:0] scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_out;

  keelung_bpu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .tck                (tck),
    .trst_n             (trst_n),
    .ic_ptr_valid       (ic_ptr_valid),
    .ic_ptr_kind        (ic_ptr_kind),
    .ic_ptr_addr        (ic_ptr_addr),
    .ic_ptr_way         (ic_ptr_way),
    .ic_ptr_restart     (ic_ptr_restart),
    .ic_stall           (ic_stall),
    .ic_rsp_valid       (ic_rsp_valid),
    .ic_rsp_badway      (ic_rsp_badway),
    .ic_rsp_addr        (ic_rsp_addr),
    .ic_rsp_way         (ic_rsp_way),
    .ic_rsp_predecode   (ic_rsp_predecode),
    .ic_rsp_entry       (ic_rsp_entry),
    .ex0_valid          (ex0_valid),
    .ex0_tag            (ex0_tag),
    .ex0_taken          (ex0_taken),
    .ex0_target         (ex0_target),
    .ex1_valid          (ex1_valid),
    .ex1_tag            (ex1_tag),
    .ex1_taken          (ex1_taken),
    .ex1_target         (ex1_target),
    .ex_mispredict_valid(ex_mispredict_valid),
    .ex_mispredict_tag  (ex_mispredict_tag),
    .rt_commit_valid    (rt_commit_valid),
    .rt_commit_tag      (rt_commit_tag),
    .rt_flush_valid     (rt_flush_valid),
    .rt_flush_target    (rt_flush_target),
    .rt_flush_refetch   (rt_flush_refetch),
    .rt_ready           (rt_ready),
    .dec_valid          (dec_valid),
    .dec_tag            (dec_tag),
    .dec_taken_mask     (dec_taken_mask),
    .ring_in            (ring_in),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .ring_out           (ring_out),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .scan_in            (scan_in),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_out           (scan_out)
  );

  // watched outputs, each reported at its first unknown sample
  logic       checking = 1'b0;
  logic       check_scan_out = 1'b1;
  int         unknown_count = 0;
  logic [8:0] reported = '0;

  task automatic report(input int index, input string name, input string value);
    unknown_count = unknown_count + 1;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("four_state: %s is %s at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ic_ptr_valid))        report(0, "ic_ptr_valid", $sformatf("%b", ic_ptr_valid));
      if ($isunknown(ic_ptr_restart))      report(1, "ic_ptr_restart", $sformatf("%b", ic_ptr_restart));
      if ($isunknown(ic_ptr_kind))         report(2, "ic_ptr_kind", $sformatf("%b", ic_ptr_kind));
      if ($isunknown(dec_valid))           report(3, "dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(ex_mispredict_valid)) report(4, "ex_mispredict_valid", $sformatf("%b", ex_mispredict_valid));
      if ($isunknown(rt_ready))            report(5, "rt_ready", $sformatf("%b", rt_ready));
      if ($isunknown(ring_out))            report(6, "ring_out", $sformatf("%b", ring_out));
      if ($isunknown(tdo))                 report(7, "tdo", $sformatf("%b", tdo));
      if (check_scan_out && $isunknown(scan_out)) report(8, "scan_out", $sformatf("%b", scan_out));
    end
  end

  // TAP and ring stimulus, driven on the falling edge of their clocks
  task automatic tap_step(input logic mode_select, input logic data);
    @(negedge tck);
    tms = mode_select;
    tdi = data;
  endtask

  task automatic tap_read_register(input logic [3:0] instruction, input int length);
    // Run-Test/Idle to Shift-IR
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index]);
    end

    // Exit1-IR through Update-IR to Shift-DR
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, 1'b0);
    end

    // Update-DR to Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic ring_read();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    repeat (19) @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  initial begin
    int cycles;

    if ($test$plusargs("no_scan_out")) begin
      check_scan_out = 1'b0;
    end

    // all three resets together, held for eight edges of the slowest clock
    repeat (RESET_TCK_EDGES) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;

    cycles = 0;
    while (rt_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (rt_ready !== 1'b1) begin
      $display("four_state: rt_ready did not rise within %0d cycles", READY_TIMEOUT);
      $display("four_state: FAIL");
      $finish;
    end
    $display("four_state: rt_ready rose %0d cycles after the resets ended", cycles);

    // A retire flush starts fetch, and the ring and TAP are read once.
    @(negedge clk);
    rt_flush_valid = 1'b1;
    rt_flush_target = 48'h0000_0001_2340;
    @(negedge clk);
    rt_flush_valid = 1'b0;
    fork
      ring_read();
      tap_read_register(4'b0001, 32);
    join
    tap_read_register(4'b1001, 14);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("four_state: checked to %0t ps, %0d unknown samples", $time, unknown_count);
    $display("four_state: %s", unknown_count == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
