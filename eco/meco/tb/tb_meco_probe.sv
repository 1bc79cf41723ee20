// ============================================================================
// tb_meco_probe.sv : fill and arbitration checks inside sumbing_mc
// ============================================================================

`timescale 1ns/1ps

// The sign-off bench must see the design at its ports alone, so these
// checks are bound into tb_sumbing_mc only by the metal-only revision's
// top-level builds. Errors also count in the bench's total. The end-of-run
// checks follow the bench's verdict, so the probe prints its own last.
module tb_meco_probe (
  input logic          clk,
  input logic          rst_n,
  input logic          check_en,
  input logic          stopping,
  input longint        cycle,
  input logic          desc_valid,
  input logic          desc_ready,
  input logic [127:0]  desc_data,
  input logic          axi_arvalid,
  input logic          axi_arready,
  input logic [39:0]   axi_araddr,
  input logic [3:0]    axi_arid,
  input logic          axi_rvalid,
  input logic          axi_rready,
  input logic [255:0]  axi_rdata,
  input logic [3:0]    axi_rid,
  input logic          axi_rlast,
  input logic          pred_valid,
  input logic          pred_ready,
  input logic [39:0]   pred_data,
  input logic          pred_last
);

  int errors;

  function automatic void fail(input string text);
    errors++;
    tb_sumbing_mc.errors++;
    $display("ERROR %0.3f ns probe: %s", $realtime, text);
  endfunction

  // --------------------------------------------------------------------------
  // Port transfers
  // --------------------------------------------------------------------------
  // +trace=FILE lists every transfer on the descriptor, AXI and prediction
  // ports with its cycle, for the comparison with the base revision.
  int    trace_file;
  string trace_name;

  initial begin
    errors     = 0;
    trace_file = 0;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        fail({"cannot write the trace ", trace_name});
      end
    end
  end

  always @(posedge clk) begin
    if (trace_file != 0 && rst_n && !stopping) begin
      if (desc_valid && desc_ready) begin
        $fdisplay(trace_file, "%0d desc 0x%032h", cycle, desc_data);
      end
      if (axi_arvalid && axi_arready) begin
        $fdisplay(trace_file, "%0d ar 0x%010h id %0d", cycle, axi_araddr, axi_arid);
      end
      if (axi_rvalid && axi_rready) begin
        $fdisplay(trace_file, "%0d r id %0d", cycle, axi_rid);
      end
      if (pred_valid && pred_ready) begin
        $fdisplay(trace_file, "%0d pred 0x%010h last %0d", cycle, pred_data, pred_last);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill beats from the R channel to the banks
  // --------------------------------------------------------------------------
  // Every beat taken on R must be written into the banks once, in order,
  // with its own data and row. A core reset drops the beats in flight.
  typedef struct {
    logic [255:0] data;
    logic [2:0]   row;
    int           serial;
  } fill_beat_t;

  fill_beat_t fill_expect [$];
  int         beats_taken;
  int         beats_written;
  int         beats_dropped;
  logic [2:0] burst_row [16];

  always @(posedge clk) begin
    fill_beat_t beat;
    if (!rst_n) begin
      beats_dropped += fill_expect.size();
      fill_expect.delete();
      for (int id = 0; id < 16; id++) begin
        burst_row[id] = 3'd0;
      end
    end else begin
      if (tb_sumbing_mc.dut.u_cache.fill_valid && tb_sumbing_mc.dut.u_cache.fill_grant) begin
        beats_written++;
        if (fill_expect.size() == 0) begin
          fail("fill beat written into the banks with no beat taken on R");
        end else begin
          beat = fill_expect.pop_front();
          if (tb_sumbing_mc.dut.u_cache.fill_data !== beat.data ||
              tb_sumbing_mc.dut.u_cache.fill_addr[2:0] !== beat.row) begin
            fail($sformatf("fill write of row %0d, expected R beat %0d (row %0d): lost, repeated or reordered",
                           tb_sumbing_mc.dut.u_cache.fill_addr[2:0], beat.serial, beat.row));
          end
          if (tb_sumbing_mc.dut.u_cache.bank_we !== (tb_sumbing_mc.dut.u_cache.fill_half ? 8'hF0 : 8'h0F)) begin
            fail($sformatf("fill write of R beat %0d with bank_we 0x%02h", beat.serial,
                           tb_sumbing_mc.dut.u_cache.bank_we));
          end
        end
      end
      if (axi_rvalid && axi_rready) begin
        beats_taken++;
        beat.data   = axi_rdata;
        beat.row    = burst_row[axi_rid];
        beat.serial = beats_taken;
        fill_expect.push_back(beat);
        burst_row[axi_rid] = axi_rlast ? 3'd0 : burst_row[axi_rid] + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration with fill_first
  // --------------------------------------------------------------------------
  // The queue holds at most two beats and the loss count stays below 2 for
  // any sequence of the bit. axi_rready is high from the third cycle after
  // the edge that sets the bit for as long as it stays set. The base
  // revision's arbiter has neither the bit nor a loss count.
  int   conflicts;
  int   first_wins;
  int   first_changes;
  int   change_in_conflict;
  int   change_after_conflict;
  int   change_with_loss;
  int   change_with_queue;
  int   first_run;
  logic first_before;
  logic conflict_before;

  initial begin
    conflicts             = 0;
    first_wins            = 0;
    first_changes         = 0;
    change_in_conflict    = 0;
    change_after_conflict = 0;
    change_with_loss      = 0;
    change_with_queue     = 0;
    first_run             = 0;
    first_before          = 1'b0;
    conflict_before       = 1'b0;
    beats_taken           = 0;
    beats_written         = 0;
    beats_dropped         = 0;
  end

  always @(posedge clk) begin
    logic       first;
    logic       conflict;
    logic [1:0] losses;
`ifdef BASE_RTL
    first  = 1'b0;
    losses = 2'd0;
`else
    first  = tb_sumbing_mc.dut.u_cache.u_bank_arb.fill_first;
    losses = tb_sumbing_mc.dut.u_cache.u_bank_arb.loss_count;
`endif
    conflict = tb_sumbing_mc.dut.u_cache.u_bank_arb.conflict && tb_sumbing_mc.dut.u_cache.u_bank_arb.read_valid;
    if (rst_n && check_en) begin
      conflicts += int'(conflict);
      first_wins += int'(conflict && first);
      if (first != first_before) begin
        first_changes++;
        change_in_conflict    += int'(conflict);
        change_after_conflict += int'(conflict_before);
        change_with_loss      += int'(losses != 2'd0);
        change_with_queue     += int'(tb_sumbing_mc.dut.u_cache.fill_count >= 3'd2);
      end
      if (tb_sumbing_mc.dut.u_cache.fill_count > 3'd2) begin
        fail($sformatf("fill queue holds %0d beats", tb_sumbing_mc.dut.u_cache.fill_count));
      end
      if (losses > 2'd1) begin
        fail($sformatf("fill beat refused %0d times in a row", losses));
      end
      first_run = first ? first_run + 1 : 0;
      if (first_run >= 3 && !axi_rready) begin
        fail($sformatf("axi_rready low in cycle %0d after fill_first was set", first_run));
      end
    end else begin
      first_run = 0;
    end
    first_before    = first;
    conflict_before = conflict;
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  // A run that sets or changes the bit must have met conflicts with it. A
  // beat left in the queue is also reported after a watchdog stop, where it
  // is the likely cause of the stall.
  final begin
    string test;
    test = tb_sumbing_mc.test;
    $display("run %s: %0d R beats written into the banks, %0d dropped by resets", test, beats_written,
             beats_dropped);
    $display("run %s: %0d bank conflicts, %0d decided by fill_first", test, conflicts, first_wins);
    $display("run %s: fill_first changed %0d times, %0d in a conflict, %0d after one, %0d with a loss counted, %0d with two beats queued",
             test, first_changes, change_in_conflict, change_after_conflict, change_with_loss, change_with_queue);
    if (trace_file != 0) begin
      $fclose(trace_file);
      trace_file = 0;
    end

    if (fill_expect.size() != 0) begin
      fail($sformatf("%0d R beats never written into the banks, the first R beat %0d", fill_expect.size(),
                     fill_expect[0].serial));
    end
`ifndef BASE_RTL
    if (tb_sumbing_mc.first_at_start == 1 && first_wins == 0) begin
      fail("no bank conflict met with fill_first set");
    end
    if (tb_sumbing_mc.toggle_gap > 0 && (change_in_conflict == 0 || change_after_conflict == 0)) begin
      fail($sformatf("fill_first changed %0d times, %0d of them in a bank conflict and %0d just after one, both needed",
                     first_changes, change_in_conflict, change_after_conflict));
    end
`endif

    if (errors == 0) begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL: %0d errors", errors);
    end
  end

endmodule

bind tb_sumbing_mc tb_meco_probe u_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .check_en    (check_en),
  .stopping    (stopping),
  .cycle       (cycle),
  .desc_valid  (desc_valid),
  .desc_ready  (desc_ready),
  .desc_data   (desc_data),
  .axi_arvalid (axi_arvalid),
  .axi_arready (axi_arready),
  .axi_araddr  (axi_araddr),
  .axi_arid    (axi_arid),
  .axi_rvalid  (axi_rvalid),
  .axi_rready  (axi_rready),
  .axi_rdata   (axi_rdata),
  .axi_rid     (axi_rid),
  .axi_rlast   (axi_rlast),
  .pred_valid  (pred_valid),
  .pred_ready  (pred_ready),
  .pred_data   (pred_data),
  .pred_last   (pred_last)
);
