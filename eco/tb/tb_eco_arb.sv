// ============================================================================
// tb_eco_arb.sv : bank arbiter and fill queue bench, ECO rule
// ============================================================================

`timescale 1ns/1ps

module tb_eco_arb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int  DEPTH           = 4;
  localparam int  FORCE_COUNT     = 3;
  localparam int  LOSS_LIMIT      = 3;
  localparam int  LINES_IN_FLIGHT = 4;
  localparam int  RANDOM_CYCLES   = 200000;
  localparam int  PHASE_CYCLES    = 400;
  localparam int  ERROR_SHOWN     = 20;
  localparam int  ERROR_LIMIT     = 1000;
  localparam real PERIOD_NS       = 1.0;

  localparam logic [7:0] LOW_BANKS  = 8'h0F;
  localparam logic [7:0] HIGH_BANKS = 8'hF0;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  logic   clk;
  logic   rst_n;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Fill queue and arbiter, wired as in mc_cache
  // --------------------------------------------------------------------------
  logic            beat_valid;
  logic [255:0]    beat_data;
  logic [5:0]      beat_entry;
  logic [2:0]      beat_row;
  logic            beat_last;
  logic            beat_error;

  logic            fill_valid;
  logic            fill_half;
  logic [7:0]      fill_addr;
  logic [255:0]    fill_data;
  logic            fill_grant;
  logic [2:0]      fill_count;
  logic            fill_done;
  logic [5:0]      fill_done_entry;
  logic            fill_done_error;

  logic            read_valid;
  logic [7:0]      read_enable;
  logic [7:0][7:0] read_addr;
  logic            read_grant;

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;

  mc_fill_q u_fill_q (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_entry      (beat_entry),
    .beat_row        (beat_row),
    .beat_last       (beat_last),
    .beat_error      (beat_error),
    .fill_valid      (fill_valid),
    .fill_half       (fill_half),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_grant      (fill_grant),
    .fill_count      (fill_count),
    .fill_done       (fill_done),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error)
  );

  mc_bank_arb u_bank_arb (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_half   (fill_half),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_count  (fill_count),
    .fill_grant  (fill_grant),
    .read_valid  (read_valid),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_grant  (read_grant),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int    errors;
  string phase;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_SHOWN) begin
      $display("ERROR cycle %0d (%s): %s", cycle, phase, text);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  typedef struct {
    logic [255:0] data;
    logic [5:0]   entry;
    logic [2:0]   row;
    logic         last;
    logic         error;
    int           serial;
    int           refusals;
  } beat_t;

  beat_t model_queue [$];
  int    model_losses;

  // Expected values of the current cycle
  logic            expect_fill_valid;
  logic [7:0]      expect_fill_banks;
  logic            expect_conflict;
  logic            expect_force;
  logic            expect_fill_grant;
  logic            expect_read_grant;

  function automatic void predict();
    beat_t head;
    expect_fill_valid = model_queue.size() > 0;
    expect_fill_banks = 8'h00;
    if (expect_fill_valid) begin
      head              = model_queue[0];
      expect_fill_banks = head.entry[2] ? HIGH_BANKS : LOW_BANKS;
    end
    expect_conflict   = read_valid && (expect_fill_banks & read_enable) != 8'h00;
    expect_force      = model_queue.size() >= FORCE_COUNT || model_losses == LOSS_LIMIT;
    expect_fill_grant = expect_fill_valid && (!expect_conflict || expect_force);
    expect_read_grant = read_valid && !(expect_conflict && expect_fill_grant);
  endfunction

  // --------------------------------------------------------------------------
  // Checks of every cycle
  // --------------------------------------------------------------------------
  function automatic void check_outputs();
    beat_t       head;
    logic [7:0]  expect_ce;
    logic [7:0]  expect_we;
    logic [7:0]  expect_addr;
    logic [63:0] expect_word;

    predict();
    if (fill_count !== 3'(model_queue.size())) begin
      fail($sformatf("fill_count %0d, the queue holds %0d beats", fill_count, model_queue.size()));
    end
    if (fill_valid !== expect_fill_valid) begin
      fail($sformatf("fill_valid %b with %0d beats queued", fill_valid, model_queue.size()));
    end
    if (expect_fill_valid) begin
      head = model_queue[0];
      if (fill_data !== head.data) begin
        fail($sformatf("head beat data %0d, expected beat %0d (lost, repeated or reordered)",
                       fill_data[31:0], head.serial));
      end
      if (fill_half !== head.entry[2] || fill_addr !== {head.entry[5:3], head.entry[1:0], head.row}) begin
        fail($sformatf("head half %b address 0x%02h, expected %b 0x%02h (beat %0d)", fill_half, fill_addr,
                       head.entry[2], {head.entry[5:3], head.entry[1:0], head.row}, head.serial));
      end
    end

    // Grants
    if (fill_grant !== expect_fill_grant || read_grant !== expect_read_grant) begin
      fail($sformatf("fill_grant %b read_grant %b, expected %b %b (count %0d, losses %0d, read_valid %b, read_enable 0x%02h, fill banks 0x%02h)",
                     fill_grant, read_grant, expect_fill_grant, expect_read_grant, model_queue.size(),
                     model_losses, read_valid, read_enable, expect_fill_banks));
    end

    // Line done
    if (fill_done !== (expect_fill_grant && head.last && expect_fill_valid)) begin
      fail($sformatf("fill_done %b, expected %b (head beat %0d, last %b, granted %b)", fill_done,
                     expect_fill_grant && head.last, head.serial, head.last, expect_fill_grant));
    end else if (fill_done && (fill_done_entry !== head.entry || fill_done_error !== head.error)) begin
      fail($sformatf("fill_done for entry %0d error %b, expected entry %0d error %b", fill_done_entry,
                     fill_done_error, head.entry, head.error));
    end

    // Banks
    expect_we = expect_fill_grant ? expect_fill_banks : 8'h00;
    expect_ce = expect_we | (expect_read_grant ? read_enable : 8'h00);
    if (bank_ce !== expect_ce || bank_we !== expect_we) begin
      fail($sformatf("bank_ce 0x%02h bank_we 0x%02h, expected 0x%02h 0x%02h", bank_ce, bank_we, expect_ce,
                     expect_we));
    end
    for (int bank = 0; bank < 8; bank++) begin
      expect_addr = expect_we[bank] ? {head.entry[5:3], head.entry[1:0], head.row} : read_addr[bank];
      if (expect_ce[bank] && bank_addr[bank] !== expect_addr) begin
        fail($sformatf("bank %0d address 0x%02h, expected 0x%02h (%s)", bank, bank_addr[bank], expect_addr,
                       expect_we[bank] ? "fill" : "read"));
      end
      if (expect_we[bank]) begin
        expect_word = head.data[64 * (bank % 4) +: 64];
        if (bank_wdata[bank] !== expect_word) begin
          fail($sformatf("bank %0d write data of beat %0d wrong", bank, head.serial));
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Coverage of the rule
  // --------------------------------------------------------------------------
  int read_wins_one;
  int read_wins_two;
  int forced_by_count;
  int forced_by_losses;
  int forced_by_both;
  int loss_cleared_by_win;
  int unqualified_overlap;
  int last_refused_done;
  int reset_with_beats;
  int reset_with_losses;
  int read_after_reset;
  int conflict_after_reset;
  int full_offers;
  int deepest;

  // Cycles since rst_n was last released, and the losses at that reset
  logic in_reset;
  int   since_release;
  int   losses_at_reset;

  function automatic void count_events();
    int count;
    count = model_queue.size();
    if (count > deepest) begin
      deepest = count;
    end
    if (expect_conflict && expect_read_grant && count == 1) begin
      read_wins_one++;
    end
    if (expect_conflict && expect_read_grant && count == 2) begin
      read_wins_two++;
    end
    if (expect_conflict && expect_fill_grant && count >= FORCE_COUNT && model_losses < LOSS_LIMIT) begin
      forced_by_count++;
    end
    if (expect_conflict && expect_fill_grant && count < FORCE_COUNT && model_losses == LOSS_LIMIT) begin
      forced_by_losses++;
    end
    if (expect_conflict && expect_fill_grant && count >= FORCE_COUNT && model_losses == LOSS_LIMIT) begin
      forced_by_both++;
    end
    if (!expect_conflict && expect_fill_grant && model_losses > 0) begin
      loss_cleared_by_win++;
    end
    if (expect_fill_valid && !read_valid && (expect_fill_banks & read_enable) != 8'h00) begin
      unqualified_overlap++;
    end
    if (expect_fill_grant && model_queue[0].last && model_queue[0].refusals > 0) begin
      last_refused_done++;
    end
    if (since_release == 0 && read_valid && read_enable != 8'h00) begin
      read_after_reset++;
    end
    if (since_release <= 2 && losses_at_reset >= 2 && expect_conflict) begin
      conflict_after_reset++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Model step at the clock edge
  // --------------------------------------------------------------------------
  int     next_serial;
  longint refused_run;

  always @(posedge clk) begin
    beat_t beat;
    check_outputs();
    if (rst_n) begin
      count_events();
    end
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (!in_reset) begin
        losses_at_reset = model_losses;
        if (model_queue.size() >= 2) begin
          reset_with_beats++;
        end
        if (model_losses >= 2) begin
          reset_with_losses++;
        end
      end
      model_queue.delete();
      model_losses  = 0;
      in_reset      = 1'b1;
      since_release = 0;
    end else begin
      in_reset = 1'b0;
      since_release++;
      if (expect_fill_grant) begin
        void'(model_queue.pop_front());
        model_losses = 0;
      end else if (expect_fill_valid) begin
        model_queue[0].refusals++;
        if (model_losses < LOSS_LIMIT) begin
          model_losses++;
        end
      end
      if (beat_valid) begin
        if (model_queue.size() >= DEPTH) begin
          full_offers++;
          fail($sformatf("beat %0d offered while the queue holds %0d beats and its head is refused",
                         beat_data[31:0], model_queue.size()));
        end else begin
          beat.data     = beat_data;
          beat.entry    = beat_entry;
          beat.row      = beat_row;
          beat.last     = beat_last;
          beat.error    = beat_error;
          beat.serial   = int'(beat_data[31:0]);
          beat.refusals = 0;
          model_queue.push_back(beat);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat source
  // --------------------------------------------------------------------------
  // Lines interleave as AXI IDs do, each with its rows in order.
  logic       line_busy  [LINES_IN_FLIGHT];
  logic [5:0] line_entry [LINES_IN_FLIGHT];
  int         line_row   [LINES_IN_FLIGHT];

  function automatic void next_beat(output logic [255:0] data, output logic [5:0] entry, output logic [2:0] row,
                                    output logic last, output logic error);
    int line;
    line = $urandom_range(0, LINES_IN_FLIGHT - 1);
    if (!line_busy[line]) begin
      line_busy[line]  = 1'b1;
      line_entry[line] = 6'($urandom);
      line_row[line]   = 0;
    end
    data            = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(next_serial)};
    entry           = line_entry[line];
    row             = 3'(line_row[line]);
    last            = line_row[line] == 7;
    error           = $urandom_range(0, 15) == 0;
    next_serial++;
    line_row[line]++;
    if (last) begin
      line_busy[line] = 1'b0;
    end
  endfunction

  // Rule 13 source, as the capture register and axi_rready of mc_axi_rd
  // would feed the queue
  logic         rready;
  logic         capture_valid;
  logic [255:0] capture_data;
  logic [5:0]   capture_entry;
  logic [2:0]   capture_row;
  logic         capture_last;
  logic         capture_error;

  typedef enum {SOURCE_RULE13, SOURCE_DIRECT, SOURCE_OFF} source_t;
  typedef enum {READS_FREE, READS_CONFLICT, READS_HELD, READS_OFF} reads_t;

  source_t source_mode;
  int      source_percent;
  reads_t  reads_mode;
  int      read_percent;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic logic [7:0] draw_enable();
    case ($urandom_range(0, 7))
      0:       return LOW_BANKS;
      1:       return HIGH_BANKS;
      2:       return 8'hFF;
      3:       return 8'h07;
      4:       return 8'h70;
      5:       return 8'h01 << $urandom_range(0, 7);
      6:       return 8'h00;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic void draw_read();
    read_valid  = $urandom_range(0, 99) < read_percent;
    read_enable = draw_enable();
    for (int bank = 0; bank < 8; bank++) begin
      read_addr[bank] = 8'($urandom);
    end
  endfunction

  // Inputs of one cycle, set after the falling edge
  logic last_read_grant;
  logic last_read_valid;

  always @(posedge clk) begin
    last_read_grant <= read_grant;
    last_read_valid <= read_valid;
  end

  task automatic random_cycle();
    @(negedge clk);

    // Reads
    case (reads_mode)
      READS_FREE: begin
        draw_read();
      end
      READS_CONFLICT: begin
        read_valid  = 1'b1;
        read_enable = ($urandom_range(0, 3) == 0) ? draw_enable() | 8'h11 : 8'hFF;
        for (int bank = 0; bank < 8; bank++) begin
          read_addr[bank] = 8'($urandom);
        end
      end
      READS_HELD: begin
        if (!(last_read_valid && !last_read_grant)) begin
          draw_read();
        end
      end
      default: begin
        read_valid  = 1'b0;
        read_enable = draw_enable();
      end
    endcase

    // Beats
    case (source_mode)
      SOURCE_RULE13: begin
        beat_valid = capture_valid;
        beat_data  = capture_data;
        beat_entry = capture_entry;
        beat_row   = capture_row;
        beat_last  = capture_last;
        beat_error = capture_error;
      end
      SOURCE_DIRECT: begin
        beat_valid = $urandom_range(0, 99) < source_percent;
        if (beat_valid) begin
          next_beat(beat_data, beat_entry, beat_row, beat_last, beat_error);
        end
      end
      default: begin
        beat_valid = 1'b0;
      end
    endcase
  endtask

  // The capture register loads at the edge from the fabric's beat, and
  // axi_rready follows rule 13 on the queue count at the start of the cycle.
  always @(posedge clk) begin
    logic rvalid;
    if (!rst_n || source_mode != SOURCE_RULE13) begin
      rready        <= 1'b0;
      capture_valid <= 1'b0;
      if (source_mode != SOURCE_RULE13) begin
        rready <= rst_n;
      end
    end else begin
      rvalid = $urandom_range(0, 99) < source_percent;
      rready        <= (int'(fill_count) + int'(capture_valid) + int'(rready)) <= 3;
      capture_valid <= rvalid && rready;
      if (rvalid && rready) begin
        next_beat(capture_data, capture_entry, capture_row, capture_last, capture_error);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Directed helpers
  // --------------------------------------------------------------------------
  // One cycle with the given inputs. Beats carry the next serial on a line
  // of the given entry and row.
  task automatic drive(input logic offer, input logic [5:0] entry, input logic [2:0] row, input logic last,
                       input logic valid, input logic [7:0] enable);
    @(negedge clk);
    set_inputs(offer, entry, row, last, valid, enable);
    #(PERIOD_NS / 4.0);
  endtask

  function automatic void set_inputs(input logic offer, input logic [5:0] entry, input logic [2:0] row,
                                     input logic last, input logic valid, input logic [7:0] enable);
    beat_valid  = offer;
    beat_entry  = entry;
    beat_row    = row;
    beat_last   = last;
    beat_error  = 1'b0;
    beat_data   = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(next_serial)};
    if (offer) begin
      next_serial++;
    end
    read_valid  = valid;
    read_enable = enable;
    for (int bank = 0; bank < 8; bank++) begin
      read_addr[bank] = 8'($urandom);
    end
  endfunction

  // Grants of the current cycle against what the scenario needs
  task automatic expect_grants(input string what, input int count, input logic fill_expected,
                               input logic read_expected);
    if (fill_count !== 3'(count) || fill_grant !== fill_expected || read_grant !== read_expected) begin
      fail($sformatf("%s: count %0d fill_grant %b read_grant %b, the scenario needs %0d %b %b", what, fill_count,
                     fill_grant, read_grant, count, fill_expected, read_expected));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 6'd0, 3'd0, 1'b0, 1'b0, 8'h00);
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------
  // Entry 6'o10 (bank half 0) and 6'o14 (half 1); every read below meets
  // the low half unless it says otherwise.
  localparam logic [5:0] ENTRY_LOW  = 6'o10;
  localparam logic [5:0] ENTRY_HIGH = 6'o14;

  task automatic directed_read_wins();
    phase = "read wins with one and two beats queued";
    core_reset(2);
    drive(1'b1, ENTRY_LOW, 3'd0, 1'b0, 1'b0, 8'h00);
    drive(1'b1, ENTRY_LOW, 3'd1, 1'b0, 1'b1, 8'h01);
    expect_grants("one beat queued, first conflict", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h0F);
    expect_grants("two beats queued, second conflict", 2, 1'b0, 1'b1);

    // Read elsewhere: both go, and the losses clear
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hF0);
    expect_grants("two beats queued, read on the other half", 2, 1'b1, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h08);
    expect_grants("one beat queued after a win", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h08);
    expect_grants("one beat queued, second loss", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h08);
    expect_grants("one beat queued, third loss", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h08);
    expect_grants("one beat queued after three losses", 1, 1'b1, 1'b0);
    quiet(2);
  endtask

  // Beats back to back while every cycle conflicts: the third beat forces
  // the write with two losses counted.
  task automatic directed_count_forces();
    phase = "fill wins at three beats";
    core_reset(2);
    drive(1'b1, ENTRY_HIGH, 3'd0, 1'b0, 1'b1, 8'hFF);
    drive(1'b1, ENTRY_HIGH, 3'd1, 1'b0, 1'b1, 8'hFF);
    expect_grants("first conflict", 1, 1'b0, 1'b1);
    drive(1'b1, ENTRY_HIGH, 3'd2, 1'b0, 1'b1, 8'hFF);
    expect_grants("second conflict", 2, 1'b0, 1'b1);
    drive(1'b1, ENTRY_HIGH, 3'd3, 1'b0, 1'b1, 8'hFF);
    expect_grants("third beat queued", 3, 1'b1, 1'b0);
    drive(1'b1, ENTRY_HIGH, 3'd4, 1'b0, 1'b1, 8'hFF);
    expect_grants("still three queued", 3, 1'b1, 1'b0);
    drive(1'b0, ENTRY_HIGH, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("three queued, no beat offered", 3, 1'b1, 1'b0);

    // Down to two, with the losses cleared by the forced writes
    drive(1'b0, ENTRY_HIGH, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("two queued after forced writes", 2, 1'b0, 1'b1);
    drive(1'b0, ENTRY_HIGH, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("two queued, second loss", 2, 1'b0, 1'b1);
    drive(1'b0, ENTRY_HIGH, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("two queued, third loss", 2, 1'b0, 1'b1);
    drive(1'b0, ENTRY_HIGH, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("two queued after three losses", 2, 1'b1, 1'b0);
    quiet(4);
  endtask

  // A line's last beat refused three times, then written: the line is
  // done only with that write.
  task automatic directed_last_beat();
    phase = "last beat refused";
    core_reset(2);
    drive(1'b1, ENTRY_LOW, 3'd7, 1'b1, 1'b0, 8'h00);
    for (int loss = 1; loss <= 3; loss++) begin
      drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h02);
      expect_grants($sformatf("last beat, loss %0d", loss), 1, 1'b0, 1'b1);
      if (fill_done !== 1'b0) begin
        fail("fill_done while the last beat is refused");
      end
    end
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'h02);
    expect_grants("last beat forced", 1, 1'b1, 1'b0);
    if (fill_done !== 1'b1 || fill_done_entry !== ENTRY_LOW) begin
      fail($sformatf("fill_done %b entry %0d with the last beat's write", fill_done, fill_done_entry));
    end
    quiet(2);
  endtask

  // read_enable on the fill's banks without read_valid is no conflict.
  task automatic directed_unqualified();
    phase = "read_enable without read_valid";
    core_reset(2);
    drive(1'b1, ENTRY_LOW, 3'd0, 1'b0, 1'b0, 8'hFF);
    drive(1'b1, ENTRY_LOW, 3'd1, 1'b0, 1'b0, 8'hFF);
    expect_grants("fill with read_enable set, no read", 1, 1'b1, 1'b0);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b0, 8'h0F);
    expect_grants("second fill with read_enable set, no read", 1, 1'b1, 1'b0);
    quiet(2);
  endtask

  // rst_n with beats queued and losses counted. The queue is empty in the
  // first cycle after the release, where a read and a beat are offered, and
  // the first conflict after it goes to the read.
  task automatic directed_reset(input int losses);
    phase = $sformatf("conflict after rst_n, %0d losses at the reset", losses);
    core_reset(2);
    drive(1'b1, ENTRY_LOW, 3'd0, 1'b0, 1'b0, 8'h00);
    drive(1'b1, ENTRY_LOW, 3'd1, 1'b0, 1'b1, 8'hFF);
    for (int loss = 2; loss <= losses; loss++) begin
      drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hFF);
    end
    @(negedge clk);
    rst_n      = 1'b0;
    beat_valid = 1'b1;
    repeat (2) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    set_inputs(1'b1, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hFF);
    #(PERIOD_NS / 4.0);
    expect_grants("first cycle after rst_n", 0, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("first conflict after rst_n", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("second conflict after rst_n", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("third conflict after rst_n", 1, 1'b0, 1'b1);
    drive(1'b0, ENTRY_LOW, 3'd0, 1'b0, 1'b1, 8'hFF);
    expect_grants("fourth conflict after rst_n", 1, 1'b1, 1'b0);
    quiet(2);
  endtask

  // --------------------------------------------------------------------------
  // Random phases
  // --------------------------------------------------------------------------
  task automatic random_phases(input int cycles);
    int done;
    done = 0;
    while (done < cycles && errors < ERROR_LIMIT) begin
      case ($urandom_range(0, 5))
        0, 1: begin
          source_mode    = SOURCE_RULE13;
          source_percent = (int'($urandom_range(0, 3)) == 0) ? 100 : $urandom_range(10, 95);
        end
        2, 3: begin
          source_mode    = SOURCE_DIRECT;
          source_percent = (int'($urandom_range(0, 2)) == 0) ? 100 : $urandom_range(5, 60);
        end
        4: begin
          source_mode    = SOURCE_DIRECT;
          source_percent = $urandom_range(0, 15);
        end
        default: begin
          source_mode    = SOURCE_RULE13;
          source_percent = $urandom_range(40, 100);
        end
      endcase
      case ($urandom_range(0, 4))
        0:       reads_mode = READS_CONFLICT;
        1:       reads_mode = READS_HELD;
        2:       reads_mode = READS_OFF;
        default: reads_mode = READS_FREE;
      endcase
      read_percent = $urandom_range(20, 100);
      phase = $sformatf("random, source %s at %0d%%, reads %s at %0d%%", source_mode.name(), source_percent,
                        reads_mode.name(), read_percent);
      for (int i = 0; i < PHASE_CYCLES; i++) begin
        random_cycle();
        if ($urandom_range(0, 1499) == 0) begin
          rst_n = 1'b0;
          repeat ($urandom_range(1, 3)) begin
            random_cycle();
          end
          rst_n = 1'b1;
        end
      end
      done += PHASE_CYCLES;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic require(input string what, input int count);
    $display("coverage %-44s %0d", what, count);
    if (count == 0) begin
      fail({"never reached: ", what});
    end
  endtask

  initial begin
    int seed;
    int cycles;

    errors          = 0;
    cycle           = 0;
    next_serial     = 1;
    model_losses    = 0;
    in_reset        = 1'b1;
    since_release   = 0;
    losses_at_reset = 0;
    deepest         = 0;
    source_mode     = SOURCE_OFF;
    reads_mode      = READS_OFF;
    source_percent  = 0;
    read_percent    = 0;
    phase           = "reset";
    rst_n           = 1'b0;
    beat_valid      = 1'b0;
    beat_data       = '0;
    beat_entry      = '0;
    beat_row        = '0;
    beat_last       = 1'b0;
    beat_error      = 1'b0;
    read_valid      = 1'b0;
    read_enable     = '0;
    read_addr       = '0;
    for (int line = 0; line < LINES_IN_FLIGHT; line++) begin
      line_busy[line] = 1'b0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = RANDOM_CYCLES;
    end
    void'($urandom(seed));
    $display("tb_eco_arb: seed %0d, %0d random cycles", seed, cycles);

    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    directed_read_wins();
    directed_count_forces();
    directed_last_beat();
    directed_unqualified();
    directed_reset(2);
    directed_reset(3);
    random_phases(cycles);
    source_mode = SOURCE_OFF;
    reads_mode  = READS_OFF;
    quiet(8);

    require("read wins a conflict, one beat queued", read_wins_one);
    require("read wins a conflict, two beats queued", read_wins_two);
    require("fill forced by three beats", forced_by_count);
    require("fill forced by three losses", forced_by_losses);
    require("fill forced by both", forced_by_both);
    require("losses cleared by a write without conflict", loss_cleared_by_win);
    require("read_enable on the fill without read_valid", unqualified_overlap);
    require("last beat written after a refusal", last_refused_done);
    require("rst_n with two or more beats queued", reset_with_beats);
    require("rst_n with two or more losses", reset_with_losses);
    require("read in the first cycle after rst_n", read_after_reset);
    require("conflict just after rst_n with losses before", conflict_after_reset);
    $display("tb_eco_arb: %0d cycles, %0d beats, at most %0d beats queued, %0d offers to a full queue",
             cycle, next_serial - 1, deepest, full_offers);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
