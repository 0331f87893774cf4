// ----------------------------------------------------------------------------
// paq_tb.sv : self-checking top-level testbench of paq
// ----------------------------------------------------------------------------

`ifndef PAQ_LANES
`define PAQ_LANES 8
`endif

module paq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_COMMIT      = 12'h008;
  localparam logic [11:0] ADDR_HOST_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ         = 12'h010;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h014;
  localparam logic [11:0] ADDR_GEOM        = 12'h020;
  localparam logic [11:0] ADDR_THRESH      = 12'h024;
  localparam logic [11:0] ADDR_CLAMP       = 12'h028;
  localparam logic [11:0] ADDR_TARGET      = 12'h02C;
  localparam logic [11:0] ADDR_MASK        = 12'h030;
  localparam logic [11:0] ADDR_SUM         = 12'h100;

  localparam logic [31:0] ID_VALUE         = 32'h5041_5101;
  localparam logic [31:0] GEOM_RESET       = 32'h021C_003C;
  localparam logic [31:0] THRESH_RESET     = 32'h0000_0010;
  localparam logic [31:0] CLAMP_RESET      = 32'h0000_06FA;
  localparam logic [31:0] TARGET_RESET     = 32'h4000_2000;

  localparam string FRAME_LIST     = "tests/cases/frames.lst";
  localparam string EXPECTED_FILE  = "tests/cases/expected.hex";
  localparam int    FRAME_WORDS    = 260;
  localparam int    MAX_FRAMES     = 64;
  localparam int    MAX_TAGS       = 4096;

  localparam int    BURST_FRAMES      = 80;
  localparam real   SHIFT_PERIOD      = 10.0;
  localparam int    SHIFT_CYCLES      = 40;
  localparam int    CORE_RESET_CYCLES = 32;
  localparam int    HOST_RESET_CYCLES = 16;

  localparam int    AMPLITUDE [8]  = '{0, 2, 8, 24, 48, 96, 0, 160};
  localparam int    ERROR_STEP [4] = '{1, 2, 3, 6};

  // crossings of the reset sweep
  localparam int    CROSS_COMMIT  = 0;
  localparam int    CROSS_STATUS  = 1;
  localparam int    CROSS_SUMMARY = 2;
  localparam int    CROSS_DONE    = 3;
  localparam int    CROSS_INGEST  = 4;

  localparam int    RESET_CORE = 0;
  localparam int    RESET_HOST = 1;
  localparam int    RESET_BOTH = 2;

  // orders of the power-up resets
  localparam int    POWER_BOTH       = 0;
  localparam int    POWER_CORE_FIRST = 1;
  localparam int    POWER_HOST_FIRST = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int seed;
    int cols;
    int lines;
    int qp_base;
    int qp_a;
    int qp_b;
    int thresh;
    int ofs_min;
    int ofs_max;
    int target_lo;
    int target_hi;
    int mask;
  } frame_t;

  typedef struct {
    int seed;
    int cols;
    int lines;
    int beats;
    int number;
    int qp;
    bit drop_sof;
    int stray_sof;
    int early_tlast;
    int missing_tlast;
    int junk;
    int pause_at;
    int tag;
  } stream_item_t;

  typedef struct {
    int id;
    int number;
    bit error;
    int blocks;
    int tag;
  } expect_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
  } ahb_t;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name     = "";
  string       step_label    = "";
  int          seed          = 1;
  bit          failed        = 1'b0;
  bit          checking      = 1'b0;
  longint      cycle         = 0;
  longint      watchdog      = 200000;
  int unsigned random_state  = 32'h1234_5678;

  frame_t      frames [MAX_FRAMES];
  bit          listed [MAX_FRAMES];
  logic [63:0] expected [MAX_FRAMES * FRAME_WORDS];

  frame_t      committed;
  bit          settings_known = 1'b0;
  int          next_number    = 0;
  int          tag_count      = 0;
  int          power_order    = POWER_BOTH;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic HCLK    = 1'b0;
  logic rst_n   = 1'b0;
  logic HRESETn = 1'b0;
  real  clk_period  = 1.0;
  real  hclk_period = 2.5;
  real  functional_clk_period;
  real  functional_hclk_period;

  initial begin
    string text;

    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();
    functional_clk_period = clk_period;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    string text;
    int    phase;

    if ($value$plusargs("hclk_ns=%s", text)) hclk_period = text.atoreal();
    functional_hclk_period = hclk_period;
    if (!$value$plusargs("seed=%d", phase)) phase = 1;
    #(real'(hash32(phase) % 1000) * hclk_period / 2000.0);
    forever begin
      #(hclk_period / 2.0);
      HCLK = ~HCLK;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    if (checking && cycle > watchdog)
      fail($sformatf("watchdog: test '%s' still running after %0d cycles", test_name, cycle));

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [63:0] in_tdata  [3];
  logic        in_tvalid [3];
  logic        in_tlast  [3];
  logic [12:0] in_tuser  [3];
  wire  [2:0]  in_tready;
  wire  [63:0] m_ofs_tdata;
  wire         m_ofs_tvalid;
  wire         m_ofs_tlast;
  wire  [5:0]  m_ofs_tuser;
  logic        m_ofs_tready = 1'b0;

  logic        HSEL   = 1'b0;
  logic [11:0] HADDR  = '0;
  logic [1:0]  HTRANS = 2'b00;
  logic        HWRITE = 1'b0;
  logic [2:0]  HSIZE  = 3'd2;
  logic [31:0] HWDATA = '0;
  wire  [31:0] HRDATA;
  wire         HREADYOUT;
  wire         HRESP;
  wire         HREADY = HREADYOUT;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  wire  [7:0]  scan_out;

  paq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_src_tdata    (in_tdata[0]),
    .s_src_tvalid   (in_tvalid[0]),
    .s_src_tready   (in_tready[0]),
    .s_src_tlast    (in_tlast[0]),
    .s_src_tuser    (in_tuser[0]),
    .s_rec0_tdata   (in_tdata[1]),
    .s_rec0_tvalid  (in_tvalid[1]),
    .s_rec0_tready  (in_tready[1]),
    .s_rec0_tlast   (in_tlast[1]),
    .s_rec0_tuser   (in_tuser[1]),
    .s_rec1_tdata   (in_tdata[2]),
    .s_rec1_tvalid  (in_tvalid[2]),
    .s_rec1_tready  (in_tready[2]),
    .s_rec1_tlast   (in_tlast[2]),
    .s_rec1_tuser   (in_tuser[2]),
    .m_ofs_tdata    (m_ofs_tdata),
    .m_ofs_tvalid   (m_ofs_tvalid),
    .m_ofs_tready   (m_ofs_tready),
    .m_ofs_tlast    (m_ofs_tlast),
    .m_ofs_tuser    (m_ofs_tuser),
    .HCLK           (HCLK),
    .HRESETn        (HRESETn),
    .HSEL           (HSEL),
    .HADDR          (HADDR),
    .HTRANS         (HTRANS),
    .HWRITE         (HWRITE),
    .HSIZE          (HSIZE),
    .HWDATA         (HWDATA),
    .HREADY         (HREADY),
    .HRDATA         (HRDATA),
    .HREADYOUT      (HREADYOUT),
    .HRESP          (HRESP),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Common functions
  // ==========================================================================

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns  ERROR: %s", $realtime, message);
      if (step_label != "") $display("    in %s", step_label);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int blocks_of(frame_t f);
    return f.cols * ((f.lines + 15) / 16);
  endfunction

  function automatic int beats_of(frame_t f);
    return (blocks_of(f) + 7) / 8;
  endfunction

  function automatic bit same_settings(frame_t a, frame_t b);
    return a.cols == b.cols && a.lines == b.lines && a.thresh == b.thresh &&
           a.ofs_min == b.ofs_min && a.ofs_max == b.ofs_max &&
           a.target_lo == b.target_lo && a.target_hi == b.target_hi && a.mask == b.mask;
  endfunction

  function automatic string register_name(logic [11:0] addr);
    case (addr)
      ADDR_ID:          return "ID";
      ADDR_CTRL:        return "CTRL";
      ADDR_COMMIT:      return "COMMIT";
      ADDR_HOST_STATUS: return "HOST_STATUS";
      ADDR_IRQ:         return "IRQ";
      ADDR_CORE_STATUS: return "CORE_STATUS";
      ADDR_GEOM:        return "GEOM";
      ADDR_THRESH:      return "THRESH";
      ADDR_CLAMP:       return "CLAMP";
      ADDR_TARGET:      return "TARGET";
      ADDR_MASK:        return "MASK";
      default:
        if (addr >= ADDR_SUM && addr < ADDR_SUM + 12'h080)
          return $sformatf("SUM_%s[%0d]", addr[2] ? "HI" : "LO", (addr - ADDR_SUM) >> 3);
        else
          return $sformatf("0x%03h", addr);
    endcase
  endfunction

  // ==========================================================================
  // Pixel pattern
  // ==========================================================================

  function automatic int unsigned hash32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h045d_9f3b;
    value = value ^ (value >> 16);
    value = value * 32'h045d_9f3b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int clamp_pixel(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  // stream 0 is the source, 1 the QP_a trial, 2 the QP_b trial
  function automatic logic [7:0] pixel(int unsigned frame_seed, int unsigned x, int unsigned y, int stream_index);
    int unsigned block;
    int unsigned noise;
    int unsigned trial_noise;
    int          kind;
    int          base;
    int          amplitude;
    int          source;
    int          step;

    if (frame_seed >= 60000 && frame_seed < 60100)
      return 8'((frame_seed - 60000) * 2);

    block     = frame_seed * 65536 + (y >> 4) * 64 + (x >> 4);
    kind      = int'(hash32(block) & 7);
    base      = int'(hash32(block + 32'h1000_0000) & 255);
    amplitude = AMPLITUDE[kind];
    noise     = hash32(((frame_seed * 2048 + y) * 1024 + x) ^ 32'h5a5a_5a5a);
    source    = clamp_pixel(base + ((int'(noise & 255) * amplitude) >> 8) - (amplitude >> 1));
    if (stream_index == 0)
      return 8'(source);

    if (frame_seed >= 61000 && frame_seed < 61100)
      return 8'(255 - source);
    if (kind == 6 || (kind == 7 && stream_index == 2))
      return 8'(source);

    step = ERROR_STEP[kind & 3] * (stream_index == 2 ? 3 : 1);
    trial_noise = hash32(noise ^ (stream_index == 1 ? 32'h1357_9bdf : 32'h2468_ace0));
    return 8'(clamp_pixel(source + ((int'(trial_noise & 255) * (2 * step + 1)) >> 8) - step));
  endfunction

  // ==========================================================================
  // Frame list and expected results
  // ==========================================================================

  task automatic load_cases();
    int    file;
    int    count;
    int    fields;
    int    id;
    string line;
    frame_t f;

    for (int i = 0; i < MAX_FRAMES; i++) listed[i] = 1'b0;
    file = $fopen(FRAME_LIST, "r");
    if (file == 0) fail({"cannot open ", FRAME_LIST});

    count = 0;
    while ($fgets(line, file) > 0) begin
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", id, f.seed, f.cols, f.lines,
                       f.qp_base, f.qp_a, f.qp_b, f.thresh, f.ofs_min, f.ofs_max,
                       f.target_lo, f.target_hi, f.mask);
      if (fields <= 0) continue;
      if (fields != 13) fail($sformatf("%s: line with %0d fields: %s", FRAME_LIST, fields, line));
      if (id != count || id >= MAX_FRAMES) fail($sformatf("%s: frame id %0d out of order", FRAME_LIST, id));
      frames[id] = f;
      listed[id] = 1'b1;
      count++;
    end
    $fclose(file);
    if (count == 0) fail({FRAME_LIST, " lists no frame"});

    // Fill with a marker first, because a short or missing file leaves words unread.
    for (int i = 0; i < MAX_FRAMES * FRAME_WORDS; i++) expected[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh(EXPECTED_FILE, expected);

    for (int i = 0; i < count; i++) begin
      int          origin;
      logic [63:0] summary;
      origin  = i * FRAME_WORDS;
      summary = expected[origin + 256];
      if (expected[origin + 257] != 64'(beats_of(frames[i])) || expected[origin + 259] != 0 ||
          summary[34:23] != 12'(blocks_of(frames[i])) || summary[3:0] != 0)
        fail($sformatf("%s does not match %s at frame %0d", EXPECTED_FILE, FRAME_LIST, i));
      for (int j = beats_of(frames[i]); j < 256; j++)
        if (expected[origin + j] != 0)
          fail($sformatf("%s: frame %0d has data past its last beat", EXPECTED_FILE, i));
    end
    $display("loaded %0d frames from %s", count, FRAME_LIST);
  endtask

  // ==========================================================================
  // Input streams
  // ==========================================================================

  stream_item_t src_queue [$];
  stream_item_t rec0_queue [$];
  stream_item_t rec1_queue [$];
  bit           busy [3];
  bit           paused [3];
  bit           release_pause [3];
  bit           abort_stream [3];
  int           gap_percent = 0;
  longint       tag_first [MAX_TAGS];
  longint       tag_last [MAX_TAGS];
  int           tag_accepted [MAX_TAGS];

  initial begin
    for (int s = 0; s < 3; s++) begin
      busy[s]          = 1'b0;
      paused[s]        = 1'b0;
      release_pause[s] = 1'b0;
      abort_stream[s]  = 1'b0;
    end
    for (int t = 0; t < MAX_TAGS; t++) begin
      tag_first[t]    = -1;
      tag_last[t]     = -1;
      tag_accepted[t] = 0;
    end
  end

  // One queue per stream, because an array of queues was found to corrupt
  // its neighbours on push_back under Verilator.
  function automatic void push_item(int s, stream_item_t item);
    case (s)
      0:       src_queue.push_back(item);
      1:       rec0_queue.push_back(item);
      default: rec1_queue.push_back(item);
    endcase
  endfunction

  function automatic int queued(int s);
    case (s)
      0:       return src_queue.size();
      1:       return rec0_queue.size();
      default: return rec1_queue.size();
    endcase
  endfunction

  function automatic stream_item_t take_item(int s);
    stream_item_t item;
    case (s)
      0:       item = src_queue.pop_front();
      1:       item = rec0_queue.pop_front();
      default: item = rec1_queue.pop_front();
    endcase
    return item;
  endfunction

  // offer one beat on a stream, taken stays 0 when the frame is abandoned
  task automatic offer(int s, logic [63:0] data, logic last, logic [12:0] user, int tag, output bit taken);
    taken = 1'b0;
    while (gap_percent != 0 && random_below(100) < gap_percent) begin
      in_tvalid[s] = 1'b0;
      @(negedge clk);
    end
    in_tdata[s]  = data;
    in_tlast[s]  = last;
    in_tuser[s]  = user;
    in_tvalid[s] = 1'b1;

    forever begin
      #(clk_period / 4.0);
      if (in_tready[s]) break;
      @(negedge clk);
      if (abort_stream[s]) begin
        abort_stream[s] = 1'b0;
        in_tvalid[s] = 1'b0;
        return;
      end
    end

    if (tag >= 0) begin
      if (tag_first[tag] < 0 || cycle < tag_first[tag]) tag_first[tag] = cycle;
      if (cycle > tag_last[tag]) tag_last[tag] = cycle;
      if (s == 0) tag_accepted[tag]++;
    end
    @(negedge clk);
    taken = 1'b1;
    in_tvalid[s] = 1'b0;
  endtask

  // Each stream runs its own copy of this task. Keep its locals automatic,
  // because Verilator was seen to share the statics of per-stream copies.
  task automatic drive_stream(int s);
    stream_item_t item;
    logic [63:0]  data;
    logic [12:0]  user;
    logic         last;
    bit           taken;
    int           line_beats;

    in_tdata[s]  = '0;
    in_tvalid[s] = 1'b0;
    in_tlast[s]  = 1'b0;
    in_tuser[s]  = '0;
    @(negedge clk);
    forever begin
      if (queued(s) == 0) begin
        busy[s] = 1'b0;
        in_tvalid[s] = 1'b0;
        @(negedge clk);
        continue;
      end

      item = take_item(s);
      busy[s] = 1'b1;
      abort_stream[s] = 1'b0;
      line_beats = 2 * item.cols;

      // stray beats ahead of the start of frame
      for (int j = 0; j < item.junk; j++) begin
        data = {random_word(), random_word()};
        offer(s, data, 1'b0, {8'(random_word()), 4'(item.number), 1'b0}, -1, taken);
      end

      for (int b = 0; b < item.beats; b++) begin
        if (b == item.pause_at) begin
          in_tvalid[s] = 1'b0;
          paused[s] = 1'b1;
          while (!release_pause[s]) @(negedge clk);
          release_pause[s] = 1'b0;
          paused[s] = 1'b0;
        end

        for (int i = 0; i < 8; i++)
          data[8 * i +: 8] = pixel(item.seed, (b % line_beats) * 8 + i, b / line_beats, s);
        last = (b % line_beats) == line_beats - 1;
        if (b == item.early_tlast) last = 1'b1;
        if (b == item.missing_tlast) last = 1'b0;
        user[0]    = (b == 0 && !item.drop_sof) || b == item.stray_sof;
        user[4:1]  = 4'(item.number);
        user[12:5] = (b == 0 || b == item.stray_sof) ? 8'(item.qp) : 8'(random_word());

        offer(s, data, last, user, item.tag, taken);
        if (!taken) break;
      end
    end
  endtask

  initial drive_stream(0);
  initial drive_stream(1);
  initial drive_stream(2);

  function automatic stream_item_t make_item(frame_t f, int number, int stream_index, int tag);
    stream_item_t item;
    item.seed          = f.seed;
    item.cols          = f.cols;
    item.lines         = f.lines;
    item.beats         = 2 * f.cols * f.lines;
    item.number        = number & 15;
    item.qp            = stream_index == 0 ? f.qp_base : stream_index == 1 ? f.qp_a : f.qp_b;
    item.drop_sof      = 1'b0;
    item.stray_sof     = -1;
    item.early_tlast   = -1;
    item.missing_tlast = -1;
    item.junk          = 0;
    item.pause_at      = -1;
    item.tag           = tag;
    return item;
  endfunction

  function automatic int new_tag();
    if (tag_count >= MAX_TAGS) fail("out of frame tags");
    tag_count++;
    return tag_count - 1;
  endfunction

  function automatic int queue_frame(frame_t f, int number);
    stream_item_t item;
    int           tag;
    tag = new_tag();
    for (int s = 0; s < 3; s++) begin
      item = make_item(f, number, s, tag);
      push_item(s, item);
    end
    return tag;
  endfunction

  function automatic bit streams_idle();
    for (int s = 0; s < 3; s++)
      if (queued(s) != 0 || busy[s]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_streams_idle(int limit);
    longint start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > limit) fail($sformatf("input streams not drained after %0d cycles", limit));
    end while (!streams_idle());
  endtask

  task automatic wait_paused(int limit);
    longint start;
    start = cycle;
    while (!(paused[0] && paused[1] && paused[2])) begin
      @(negedge clk);
      if (cycle - start > limit) fail("input streams did not reach their hold points");
    end
  endtask

  // ==========================================================================
  // Offset stream check
  // ==========================================================================

  expect_t     queue [$];
  string       kind_names [2] = '{"offset", "error"};
  logic [63:0] ring [16];
  int          ready_mode    = 0;
  int          ready_percent = 100;
  int          out_beat      = 0;
  int          answered      = 0;
  int          last_answered = 0;
  longint      tag_answer [MAX_TAGS];

  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic [5:0]  held_user;
  logic        held_last;

  initial begin
    for (int i = 0; i < 16; i++) ring[i] = '0;
    for (int t = 0; t < MAX_TAGS; t++) tag_answer[t] = -1;
  end

  function automatic logic [63:0] error_summary(int number, int blocks);
    return (64'(blocks) << 23) | 64'h10 | 64'(number & 15);
  endfunction

  function automatic void check_beat();
    expect_t     entry;
    int          beats;
    logic [63:0] data;
    logic [5:0]  user;
    logic        last;

    if (queue.size() == 0)
      fail($sformatf("offset beat with no frame pending: tdata %h tuser %b tlast %b",
                     m_ofs_tdata, m_ofs_tuser, m_ofs_tlast));
    entry = queue[0];
    beats = (entry.blocks + 7) / 8;
    data  = entry.error ? 64'h0 : expected[entry.id * FRAME_WORDS + out_beat];
    user  = {4'(entry.number), entry.error, out_beat == 0};
    last  = out_beat == beats - 1;

    if (out_beat == 0 && answered != 0 && m_ofs_tuser[5:2] == 4'(last_answered) && entry.number != last_answered)
      fail($sformatf("frame %0d answered again by an %s frame (tuser %b), expected %s frame %0d (list id %0d) next",
                     last_answered, kind_names[m_ofs_tuser[1]], m_ofs_tuser, kind_names[entry.error],
                     entry.number, entry.id));

    if (m_ofs_tdata !== data || m_ofs_tuser !== user || m_ofs_tlast !== last)
      fail($sformatf("%s frame %0d (list id %0d), beat %0d of %0d:\n    got      tdata %h tuser %b tlast %b\n    expected tdata %h tuser %b tlast %b",
                     entry.error ? "error" : "offset", entry.number, entry.id, out_beat, beats,
                     m_ofs_tdata, m_ofs_tuser, m_ofs_tlast, data, user, last));

    out_beat++;
    if (last) begin
      void'(queue.pop_front());
      out_beat = 0;
      answered++;
      last_answered = entry.number & 15;
      if (entry.tag >= 0) tag_answer[entry.tag] = cycle;
      ring[entry.number & 15] = entry.error ? error_summary(entry.number, entry.blocks)
                                            : expected[entry.id * FRAME_WORDS + 256] | 64'(entry.number & 15);
    end
  endfunction

  // The bench drives at the falling edge and samples a quarter period later,
  // so that it never races the rising edge that the design uses.
  always @(negedge clk) begin
    case (ready_mode)
      0:       m_ofs_tready = 1'b1;
      1:       m_ofs_tready = random_below(100) < ready_percent;
      3:       m_ofs_tready = cycle[0];
      default: m_ofs_tready = 1'b0;
    endcase

    #(clk_period / 4.0);
    if (!rst_n) begin
      held_valid = 1'b0;
      out_beat   = 0;
    end else if (checking) begin
      if (held_valid && (!m_ofs_tvalid || m_ofs_tdata !== held_data ||
                         m_ofs_tuser !== held_user || m_ofs_tlast !== held_last))
        fail($sformatf("m_ofs changed while stalled: tvalid %b tdata %h tuser %b tlast %b, was tdata %h tuser %b tlast %b",
                       m_ofs_tvalid, m_ofs_tdata, m_ofs_tuser, m_ofs_tlast, held_data, held_user, held_last));
      if (m_ofs_tvalid && m_ofs_tready) check_beat();
      held_valid = m_ofs_tvalid && !m_ofs_tready;
      held_data  = m_ofs_tdata;
      held_user  = m_ofs_tuser;
      held_last  = m_ofs_tlast;
    end
  end

  function automatic void expect_frame(int id, int number, int tag);
    expect_t entry;
    entry.id     = id;
    entry.number = number & 15;
    entry.error  = 1'b0;
    entry.blocks = blocks_of(frames[id]);
    entry.tag    = tag;
    queue.push_back(entry);
  endfunction

  function automatic void expect_error(int number);
    expect_t entry;
    entry.id     = -1;
    entry.number = number & 15;
    entry.error  = 1'b1;
    entry.blocks = blocks_of(committed);
    entry.tag    = -1;
    queue.push_back(entry);
  endfunction

  task automatic wait_answered(int limit);
    longint start;
    start = cycle;
    while (queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("frame %0d (list id %0d) not answered after %0d cycles, %0d beats seen",
                       queue[0].number, queue[0].id, limit, out_beat));
    end
  endtask

  // hold m_ofs_tready low for some cycles from a given beat of a frame
  task automatic stall_output(int frames_left, int beat, int length, int limit);
    longint start;
    start = cycle;
    while (!(queue.size() == frames_left && out_beat == beat)) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("beat %0d with %0d frames pending not reached after %0d cycles", beat, frames_left, limit));
    end
    ready_mode = 2;
    repeat (length) @(negedge clk);
    if (!m_ofs_tvalid) fail($sformatf("m_ofs_tvalid low after a stall of %0d cycles at beat %0d", length, beat));
    ready_mode = 0;
  endtask

  // ==========================================================================
  // Input ready check
  // ==========================================================================

  // Every tready must be low from a few cycles into a core reset until a
  // commit is issued. A commit held over the reset may complete on its own.
  bit tready_allowed     = 1'b0;
  bit commit_outstanding = 1'b0;
  int core_reset_age     = 0;

  always @(negedge clk) begin
    #(clk_period / 4.0);
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    if (checking && in_tready != 0 && ((!rst_n && core_reset_age > 10) || (rst_n && !tready_allowed)))
      fail($sformatf("s_*_tready %b high while the core is in reset or without settings", in_tready));
  end

  // ==========================================================================
  // AHB-Lite response check
  // ==========================================================================

  bit   ahb_data_phase = 1'b0;
  logic ahb_last_error_wait = 1'b0;

  always @(negedge HCLK) begin
    #(hclk_period / 4.0);
    if (!HRESETn) begin
      ahb_data_phase      = 1'b0;
      ahb_last_error_wait = 1'b0;
    end else begin
      if (checking) begin
        if (!ahb_data_phase && (!HREADYOUT || HRESP))
          fail($sformatf("AHB response HREADYOUT %b HRESP %b outside a transfer", HREADYOUT, HRESP));
        if (ahb_last_error_wait && !(HRESP && HREADYOUT))
          fail("AHB ERROR response not completed in its second cycle");
        if (HRESP && HREADYOUT && !ahb_last_error_wait)
          fail("AHB ERROR response without its first cycle");
      end
      ahb_last_error_wait = HRESP && !HREADYOUT;
      if (ahb_data_phase && HREADYOUT) ahb_data_phase = 1'b0;
      if (HSEL && HTRANS[1] && HREADY) ahb_data_phase = 1'b1;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  ahb_t ahb_list [$];
  bit   ahb_active = 1'b0;

  task automatic ahb_present(int index);
    HSEL   = 1'b1;
    HTRANS = 2'b10;
    HADDR  = ahb_list[index].addr;
    HWRITE = ahb_list[index].write;
    HSIZE  = ahb_list[index].size;
  endtask

  task automatic ahb_idle();
    HSEL   = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
  endtask

  // Runs ahb_list with address and data phases overlapped. The caller must
  // stand at a falling HCLK edge, since the first address goes out at once.
  task automatic ahb_run();
    int          next;
    int          address;
    int          data;
    int          waits;
    bit          in_reset;
    bit          ready;
    bit          response;
    logic [31:0] rdata;

    if (ahb_active) fail("AHB master used by two processes");
    ahb_active = 1'b1;
    for (int i = 0; i < ahb_list.size(); i++) begin
      ahb_list[i].error   = 1'b0;
      ahb_list[i].aborted = 1'b0;
      ahb_list[i].rdata   = '0;
    end

    ahb_present(0);
    address = 0;
    next    = 1;
    data    = -1;
    waits   = 0;
    while (address >= 0 || data >= 0) begin
      #(hclk_period / 4.0);
      in_reset = !HRESETn;
      ready    = HREADY;
      response = HRESP;
      rdata    = HRDATA;
      @(negedge HCLK);

      if (in_reset) begin
        for (int i = 0; i < ahb_list.size(); i++)
          if (i == data || (address >= 0 && i >= address)) ahb_list[i].aborted = 1'b1;
        ahb_idle();
        break;
      end

      if (ready) begin
        if (data >= 0) begin
          ahb_list[data].rdata = rdata;
          ahb_list[data].error = response;
        end
        data = address;
        if (data >= 0) HWDATA = ahb_list[data].wdata;
        if (address >= 0 && next < ahb_list.size()) begin
          ahb_present(next);
          address = next;
          next++;
        end else begin
          ahb_idle();
          address = -1;
        end
        waits = 0;
      end else if (++waits > 4000) begin
        fail($sformatf("AHB transfer to %s hung, HREADYOUT low for 4000 cycles",
                       register_name(ahb_list[data].addr)));
      end
    end
    ahb_active = 1'b0;
  endtask

  function automatic ahb_t ahb_item(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
    ahb_t item;
    item.write   = write;
    item.addr    = addr;
    item.wdata   = wdata;
    item.size    = size;
    item.rdata   = '0;
    item.error   = 1'b0;
    item.aborted = 1'b0;
    return item;
  endfunction

  task automatic ahb_single(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output ahb_t result);
    ahb_list.delete();
    ahb_list.push_back(ahb_item(write, addr, wdata, size));
    @(negedge HCLK);
    ahb_run();
    result = ahb_list[0];
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    ahb_t result;
    ahb_single(1'b0, addr, '0, 3'd2, result);
    if (result.error || result.aborted)
      fail($sformatf("read of %s ended with %s", register_name(addr), result.error ? "ERROR" : "a host reset"));
    value = result.rdata;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    ahb_t result;
    ahb_single(1'b1, addr, value, 3'd2, result);
    if (result.error || result.aborted)
      fail($sformatf("write of %s ended with %s", register_name(addr), result.error ? "ERROR" : "a host reset"));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(addr), data, value, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] addr, logic [2:0] size);
    ahb_t result;
    ahb_single(write, addr, 32'hFFFF_FFFF, size, result);
    if (!result.error)
      fail($sformatf("%s of %s with HSIZE %0d ended OKAY, expected ERROR",
                     write ? "write" : "read", register_name(addr), size));
  endtask

  // ==========================================================================
  // Host procedures
  // ==========================================================================

  task automatic poll(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    for (int i = 0; i <= limit; i++) begin
      reg_read(addr, data);
      if ((data & mask) == value) return;
    end
    fail($sformatf("%s: %s still %h after %0d reads", what, register_name(addr), data, limit));
  endtask

  task automatic wait_core_running();
    poll(ADDR_HOST_STATUS, 32'h1, 32'h0, 200, "core out of reset");
  endtask

  task automatic write_settings(frame_t f);
    reg_write(ADDR_GEOM,   {5'd0, 11'(f.lines), 9'd0, 7'(f.cols)});
    reg_write(ADDR_THRESH, 32'(f.thresh));
    reg_write(ADDR_CLAMP,  {16'd0, 8'(f.ofs_max), 8'(f.ofs_min)});
    reg_write(ADDR_TARGET, {1'b0, 15'(f.target_hi), 1'b0, 15'(f.target_lo)});
    reg_write(ADDR_MASK,   32'(f.mask));
  endtask

  function automatic bit settings_legal(frame_t f);
    return f.cols >= 4 && f.cols <= 64 && f.lines >= 1 && blocks_of(f) <= 2048 &&
           f.ofs_min <= f.ofs_max && f.target_lo <= f.target_hi;
  endfunction

  // commit the staged settings and wait for the core to take them
  task automatic commit(frame_t f);
    logic [31:0] status;
    bit          legal;

    legal = settings_legal(f);
    commit_outstanding = 1'b1;
    if (legal) tready_allowed = 1'b1;
    reg_write(ADDR_COMMIT, 32'h1);
    poll(ADDR_COMMIT, 32'h3, 32'h0, 400, "commit");
    commit_outstanding = 1'b0;
    reg_read(ADDR_CORE_STATUS, status);
    if (status[0] !== legal)
      fail($sformatf("CORE_STATUS %h after a commit of %s settings", status, legal ? "legal" : "illegal"));
    if (legal) begin
      committed      = f;
      settings_known = 1'b1;
    end else begin
      tready_allowed = 1'b0;
    end
  endtask

  task automatic apply_settings(frame_t f);
    write_settings(f);
    commit(f);
  endtask

  // send a listed frame, committing its settings first when they differ
  task automatic run_frame(int id, output int tag);
    if (!listed[id]) fail($sformatf("frame %0d is not in %s", id, FRAME_LIST));
    if (!settings_known || !same_settings(frames[id], committed)) begin
      wait_streams_idle(400000);
      apply_settings(frames[id]);
    end
    tag = queue_frame(frames[id], next_number);
    expect_frame(id, next_number, tag);
    next_number = (next_number + 1) & 15;
  endtask

  task automatic run_frames(int ids [$]);
    int tag;
    foreach (ids[i]) run_frame(ids[i], tag);
  endtask

  task automatic check_ring();
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      reg_read(ADDR_SUM + 12'(8 * i), data);
      if (data !== ring[i][31:0])
        fail($sformatf("SUM_LO[%0d] reads %h, expected %h", i, data, ring[i][31:0]));
      reg_read(ADDR_SUM + 12'(8 * i + 4), data);
      if (data !== ring[i][63:32])
        fail($sformatf("SUM_HI[%0d] reads %h, expected %h", i, data, ring[i][63:32]));
    end
  endtask

  task automatic expect_sticky(bit value, string when);
    logic [31:0] status;
    reg_read(ADDR_CORE_STATUS, status);
    if (status[1] !== value)
      fail($sformatf("framing error bit %b %s, expected %b (CORE_STATUS %h)", status[1], when, value, status));
    if (value) begin
      reg_read(ADDR_CORE_STATUS, status);
      if (status[1] !== 1'b0)
        fail($sformatf("framing error bit not cleared by its read (CORE_STATUS %h)", status));
    end
  endtask

  // wait for the event of the last frame answered, then clear it
  task automatic clear_frame_done();
    poll(ADDR_IRQ, 32'h1, 32'h1, 100, "frame done event");
    reg_expect(ADDR_IRQ, 32'h1 | (32'(last_answered) << 4), 32'hF1);
    reg_write(ADDR_IRQ, 32'h1);
    reg_expect(ADDR_IRQ, 32'h0, 32'h1);
  endtask

  task automatic expect_idle_status();
    logic [31:0] status;
    reg_read(ADDR_CORE_STATUS, status);
    if (status[0] !== 1'b1 || status[3:2] !== 2'b00 || status[8] !== (answered != 0) ||
        (answered != 0 && status[7:4] !== 4'(last_answered)))
      fail($sformatf("CORE_STATUS %h when idle, last frame answered %0d", status, last_answered));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    rst_n = 1'b0;
    tready_allowed = commit_outstanding;
    queue.delete();
    out_beat = 0;
    answered = 0;
    for (int i = 0; i < 16; i++) ring[i] = '0;
  endtask

  task automatic core_reset(int length);
    core_reset_begin();
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic host_reset(int length);
    HRESETn = 1'b0;
    ahb_idle();
    repeat (length) @(posedge HCLK);
    @(negedge HCLK);
    HRESETn = 1'b1;
  endtask

  task automatic apply_reset(int kind);
    case (kind)
      RESET_CORE: core_reset(CORE_RESET_CYCLES);
      RESET_HOST: host_reset(HOST_RESET_CYCLES);
      default:
        fork
          core_reset(CORE_RESET_CYCLES);
          host_reset(HOST_RESET_CYCLES);
        join
    endcase
  endtask

  // Each reset is held for exactly its minimum. In the two orders the domain
  // reset second runs from its start state until its reset, so the checks
  // start with that reset.
  task automatic power_on();
    case (power_order)
      POWER_CORE_FIRST: begin
        HRESETn = 1'b1;
        core_reset(CORE_RESET_CYCLES);
        @(negedge HCLK);
        checking = 1'b1;
        host_reset(HOST_RESET_CYCLES);
      end
      POWER_HOST_FIRST: begin
        rst_n = 1'b1;
        host_reset(HOST_RESET_CYCLES);
        @(negedge clk);
        checking = 1'b1;
        core_reset(CORE_RESET_CYCLES);
      end
      default: begin
        checking = 1'b1;
        fork
          core_reset(CORE_RESET_CYCLES);
          host_reset(HOST_RESET_CYCLES);
        join
      end
    endcase
    wait_core_running();
  endtask

  // restore what a host reset cleared
  task automatic restore_host();
    reg_write(ADDR_CTRL, 32'h1);
    if (settings_known) write_settings(committed);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // two sustained 960x540 frames, ingest limit, figures for the goals
  task automatic test_workload();
    int     first;
    int     second;
    longint limit;

    watchdog = 400000;
    power_on();
    apply_settings(frames[0]);
    first = queue_frame(frames[0], 0);
    expect_frame(0, 0, first);
    second = queue_frame(frames[1], 1);
    expect_frame(1, 1, second);
    wait_answered(300000);
    check_ring();
    expect_idle_status();

    $display("FIGURE ingest_cycles %0d", tag_last[first] - tag_first[first] + 1);
    $display("FIGURE solve_cycles %0d", tag_answer[first] - tag_last[first]);
    $display("FIGURE lanes %0d", `PAQ_LANES);
    $display("FIGURE frame_cycles %0d", tag_last[second] - tag_first[second] + 1);
    $display("FIGURE sustained_cycles %0d", tag_last[second] - tag_last[first]);

    // ingest limit, one pixel per lane per cycle
    limit = 2 * frames[0].cols * frames[0].lines * 8 / `PAQ_LANES;
    check_ingest("first", first, limit);

    // At eight lanes the second frame is held at its first block row until
    // the first frame's solve ends, so only four lanes judge it.
    if (`PAQ_LANES == 4) check_ingest("second", second, limit);
  endtask

  function automatic void check_ingest(string which, int tag, longint limit);
    longint cycles;
    cycles = tag_last[tag] - tag_first[tag] + 1;
    if (cycles > limit)
      fail($sformatf("ingest of the %s frame took %0d cycles at %0d lanes, limit %0d with all sources valid and the map free",
                     which, cycles, `PAQ_LANES, limit));
  endfunction

  // one 1024x512 frame of 2,048 blocks, solve figure
  task automatic test_largest();
    int tag;

    watchdog = 200000;
    power_on();
    apply_settings(frames[38]);
    tag = queue_frame(frames[38], 0);
    expect_frame(38, 0, tag);
    wait_answered(180000);
    check_ring();
    expect_idle_status();

    $display("FIGURE largest_solve_cycles %0d", tag_answer[tag] - tag_last[tag]);
  endtask

  // settings travel with their frame, commits during a solve
  task automatic test_context();
    int          tag [4];
    int          cols;
    int          limit;
    logic [31:0] data;
    frame_t      first;

    watchdog = 60000;
    power_on();
    run_frame(2, tag[0]);
    wait_streams_idle(20000);

    // commit while frame 2 is being solved
    write_settings(frames[3]);
    commit(frames[3]);
    if (tag_answer[tag[0]] >= 0) fail("frame 2 was answered before the commit finished, no overlap");
    run_frame(3, tag[1]);
    wait_streams_idle(20000);
    write_settings(frames[4]);
    commit(frames[4]);
    if (tag_answer[tag[1]] >= 0) fail("frame 3 was answered before the commit finished, no overlap");
    run_frame(4, tag[2]);
    wait_streams_idle(20000);

    // a second commit written while the first is in flight
    first = frames[5];
    first.cols = frames[3].cols;
    first.lines = frames[3].lines;
    write_settings(first);
    commit_outstanding = 1'b1;
    reg_write(ADDR_COMMIT, 32'h1);
    write_settings(frames[5]);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_read(ADDR_COMMIT, data);
    if (data[1] && !data[0]) fail($sformatf("COMMIT reads %h, a held commit with none in flight", data));
    poll(ADDR_COMMIT, 32'h3, 32'h0, 400, "held commit");
    commit_outstanding = 1'b0;
    committed = frames[5];
    reg_expect(ADDR_CORE_STATUS, 32'h1, 32'h1);

    // Two commits in back-to-back transfers, then two reads. The first
    // commit's request and acknowledge each pass a two-stage synchronizer
    // (specification, section 7.3), so it is still in flight at both reads,
    // and the second is held.
    commit_outstanding = 1'b1;
    @(negedge HCLK);
    ahb_list.delete();
    ahb_list.push_back(ahb_item(1'b1, ADDR_COMMIT, 32'h1, 3'd2));
    ahb_list.push_back(ahb_item(1'b1, ADDR_COMMIT, 32'h1, 3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_COMMIT, '0, 3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_COMMIT, '0, 3'd2));
    ahb_run();
    foreach (ahb_list[i])
      if (ahb_list[i].error || ahb_list[i].aborted)
        fail($sformatf("transfer %0d of the back-to-back commits ended with %s", i,
                       ahb_list[i].error ? "ERROR" : "a host reset"));
    for (int i = 2; i < 4; i++)
      if (ahb_list[i].rdata[1:0] !== 2'b11)
        fail($sformatf("COMMIT reads %h in transfer %0d after two back-to-back commits, expected in flight and held",
                       ahb_list[i].rdata, i));
    poll(ADDR_COMMIT, 32'h3, 32'h0, 400, "back-to-back commits");
    commit_outstanding = 1'b0;
    reg_expect(ADDR_CORE_STATUS, 32'h1, 32'h1);
    run_frame(5, tag[3]);
    wait_answered(20000);

    // A stalled output must hold the next frame at the line that completes
    // its first block row, so the map is not overwritten.
    ready_mode = 2;
    run_frame(3, tag[0]);
    run_frame(3, tag[1]);
    repeat (3000) @(negedge clk);
    cols  = frames[3].cols;
    limit = 2 * cols * 15 + 2;
    if (tag_accepted[tag[1]] > limit)
      fail($sformatf("next frame took %0d beats while the output was stalled, at most %0d allowed",
                     tag_accepted[tag[1]], limit));
    ready_mode = 0;
    wait_answered(20000);
    check_ring();
    expect_idle_status();
  endtask

  // realignment after a core reset with staggered streams and a lost start of frame
  task automatic test_realign();
    int           tag;
    frame_t       lost;
    stream_item_t item;

    watchdog = 60000;
    power_on();
    run_frame(6, tag);
    run_frame(7, tag);

    // frame 2 and 3 are cut by the reset: the source stops at beat 1 of
    // frame 3, rec0 at its first beat and rec1 at the last beat of frame 2
    lost = frames[6];
    lost.seed = 100;
    for (int s = 0; s < 3; s++) begin
      item = make_item(lost, 2, s, -1);
      if (s == 2) item.pause_at = item.beats - 1;
      push_item(s, item);
      item = make_item(lost, 3, s, -1);
      item.seed = 101;
      if (s == 0) item.pause_at = 1;
      if (s == 1) item.pause_at = 0;
      push_item(s, item);
    end
    next_number = 4;
    wait_paused(20000);
    wait_answered(20000);
    repeat (20) @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    for (int s = 0; s < 3; s++) release_pause[s] = 1'b1;
    run_frame(8, tag);
    run_frame(9, tag);
    wait_core_running();
    commit(committed);
    wait_answered(20000);
    expect_sticky(1'b1, "after the staggered reset");

    // rec1 loses the start of frame 6
    for (int s = 0; s < 3; s++) begin
      item = make_item(lost, 6, s, -1);
      item.seed = 102;
      if (s == 2) item.drop_sof = 1'b1;
      push_item(s, item);
    end
    expect_error(6);
    next_number = 7;
    run_frame(10, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after a lost start of frame");

    // frame numbers 8 and 9 skipped on every stream
    expect_error(8);
    expect_error(9);
    next_number = 10;
    run_frame(11, tag);
    wait_answered(20000);
    expect_sticky(1'b0, "after skipped frame numbers");

    // skip 11 to 0, across the wrap
    for (int n = 11; n < 17; n++) expect_error(n);
    next_number = 1;
    run_frame(12, tag);
    wait_answered(20000);
    check_ring();
    expect_idle_status();

    // Short frames back to back, each followed at once by two skipped
    // numbers. The error frames are then queued while the intact frame ahead
    // of them still waits for the solver, and the reverse. Three frames a
    // step keep the pattern from repeating over 16 frame numbers.
    for (int step = 0; step < 16; step++) begin
      run_frame(13 + step % 2, tag);
      expect_error(next_number);
      expect_error(next_number + 1);
      next_number = (next_number + 2) & 15;
    end
    run_frame(13, tag);
    wait_answered(20000);
    expect_sticky(1'b0, "after intact frames with skipped numbers between them");
    check_ring();
    expect_idle_status();
  endtask

  string reset_names [3]    = '{"core", "host", "core and host"};
  string crossing_names [5] = '{"commit", "status read", "summary read", "frame done", "ingest"};
  int    frame_select  = 0;
  int sweep_errors  = 0;
  int sweep_cut     = 0;
  int sweep_kept    = 0;
  int sweep_lost    = 0;
  int sweep_commits = 0;

  // one step of the reset sweep: a reset at a given delay into a crossing
  task automatic sweep_step(int crossing, int kind, int delay);
    ahb_t        result;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] entry_low;
    int          entry;
    int          tag;
    int          id;
    int          number;
    bit          core;
    bit          host;
    bit          done_frame;

    core   = kind != RESET_HOST;
    host   = kind != RESET_CORE;
    step_label = $sformatf("reset sweep step: %s reset %0d clk cycles into the %s crossing",
                           reset_names[kind], delay, crossing_names[crossing]);
    id     = 13 + frame_select;
    entry  = last_answered;
    entry_low = ring[entry][31:0];
    number = -1;
    frame_select ^= 1;

    case (crossing)
      CROSS_COMMIT, CROSS_STATUS, CROSS_SUMMARY: begin
        if (crossing == CROSS_COMMIT) commit_outstanding = 1'b1;
        ahb_list.delete();
        ahb_list.push_back(ahb_item(crossing == CROSS_COMMIT,
                                    crossing == CROSS_COMMIT ? ADDR_COMMIT :
                                    crossing == CROSS_STATUS ? ADDR_CORE_STATUS : ADDR_SUM + 12'(8 * entry),
                                    32'h1, 3'd2));
        @(negedge HCLK);
        fork
          ahb_run();
          begin
            repeat (delay) @(negedge clk);
            repeat (random_below(3)) @(negedge clk);
            apply_reset(kind);
          end
        join
        result = ahb_list[0];
        sweep_errors += result.error;
        sweep_cut    += result.aborted;
        if (result.aborted && !host)
          fail("AHB transfer aborted without a host reset");
        if (result.error && (crossing == CROSS_COMMIT || !core))
          fail($sformatf("%s ended with ERROR during the sweep", register_name(result.addr)));
        if (crossing == CROSS_SUMMARY && !result.error && !result.aborted && result.rdata !== entry_low)
          fail($sformatf("SUM_LO[%0d] read during a reset returned %h, expected %h",
                         entry, result.rdata, entry_low));
        if (crossing == CROSS_STATUS && !result.error && !result.aborted && result.rdata[0] !== 1'b1)
          fail($sformatf("CORE_STATUS %h read during a reset, settings not valid", result.rdata));
      end

      CROSS_DONE: begin
        ready_mode = 2;
        run_frame(id, tag);
        number = (next_number - 1) & 15;
        while (!m_ofs_tvalid) @(negedge clk);
        ready_mode = 0;
        while (tag_answer[tag] < 0) @(negedge clk);
        repeat (delay) @(negedge clk);
        repeat (random_below(3)) @(negedge clk);
        apply_reset(kind);
      end

      default: begin
        run_frame(15, tag);
        repeat (20 + 40 * delay) @(negedge clk);
        if (core) for (int s = 0; s < 3; s++) abort_stream[s] = 1'b1;
        apply_reset(kind);
        if (!core) begin
          wait_answered(20000);
          number = (next_number - 1) & 15;
        end
      end
    endcase

    // recovery
    if (host) restore_host();
    wait_core_running();
    poll(ADDR_COMMIT, 32'h3, 32'h0, 400, "commit after a reset");
    commit_outstanding = 1'b0;
    reg_read(ADDR_CORE_STATUS, status);
    if (core && crossing == CROSS_COMMIT) sweep_commits += status[0];
    if (core && crossing != CROSS_COMMIT && status[0] !== 1'b0)
      fail($sformatf("settings still valid after a core reset (CORE_STATUS %h)", status));
    if (!core && status[0] !== 1'b1)
      fail($sformatf("settings lost after a host reset (CORE_STATUS %h)", status));
    if (core && status[8] !== 1'b0)
      fail($sformatf("CORE_STATUS %h shows a frame answered since the core reset", status));

    reg_read(ADDR_IRQ, data);
    done_frame = crossing == CROSS_DONE || (crossing == CROSS_INGEST && !core);
    if (!done_frame && data[0] !== 1'b0)
      fail($sformatf("IRQ %h after a reset with no frame done", data));
    if (done_frame && data[0] === 1'b1 && data[7:4] !== 4'(number))
      fail($sformatf("IRQ %h, expected frame %0d", data, number));
    if (crossing == CROSS_DONE) begin
      sweep_kept += data[0];
      sweep_lost += !data[0];
    end
    if (data[0]) begin
      reg_write(ADDR_IRQ, 32'h1);
      repeat (40) @(negedge HCLK);
      reg_expect(ADDR_IRQ, 32'h0, 32'h1);
    end

    if (status[0] !== 1'b1) begin
      wait_streams_idle(20000);
      commit(committed);
    end else begin
      tready_allowed = 1'b1;
    end

    run_frame(id, tag);
    number = (next_number - 1) & 15;
    wait_answered(20000);
    poll(ADDR_IRQ, 32'h1, 32'h1, 100, "frame done event");
    reg_expect(ADDR_IRQ, 32'h1 | (32'(number) << 4), 32'hF1);
    if (irq !== 1'b1) fail("irq low with a frame done and CTRL.irq_enable set");
    reg_write(ADDR_IRQ, 32'h1);
    repeat (2) @(negedge HCLK);
    if (irq !== 1'b0) fail("irq still high after IRQ was cleared");

    if (crossing == CROSS_SUMMARY) begin
      reg_expect(ADDR_SUM + 12'(8 * entry), ring[entry][31:0]);
      reg_expect(ADDR_SUM + 12'(8 * entry + 4), ring[entry][63:32]);
    end
  endtask

  // resets of each domain, alone and together
  task automatic test_resets();
    int          tag;
    int          order [$];
    logic [31:0] data;
    ahb_t        result;

    watchdog = 400000;
    power_order = seed % 2 ? POWER_CORE_FIRST : POWER_HOST_FIRST;
    $display("power-up with %s reset first", power_order == POWER_CORE_FIRST ? "the core" : "the host");
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    run_frame(13, tag);
    wait_answered(20000);
    clear_frame_done();

    // a write in the first cycle after the host reset
    @(negedge HCLK);
    HRESETn = 1'b0;
    repeat (HOST_RESET_CYCLES) @(negedge HCLK);
    HRESETn = 1'b1;
    ahb_list.delete();
    ahb_list.push_back(ahb_item(1'b1, ADDR_MASK, 32'h5A, 3'd2));
    ahb_run();
    if (ahb_list[0].error || ahb_list[0].aborted) fail("write in the first cycle after HRESETn ended with ERROR");
    reg_expect(ADDR_MASK, 32'h5A);

    // a read in the first cycle after the host reset
    @(negedge HCLK);
    HRESETn = 1'b0;
    repeat (HOST_RESET_CYCLES) @(negedge HCLK);
    HRESETn = 1'b1;
    ahb_list.delete();
    ahb_list.push_back(ahb_item(1'b0, ADDR_ID, 32'h0, 3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_MASK, 32'h0, 3'd2));
    ahb_run();
    if (ahb_list[0].error || ahb_list[0].rdata !== ID_VALUE || ahb_list[1].rdata !== 32'h0)
      fail($sformatf("read in the first cycle after HRESETn: ID %h MASK %h", ahb_list[0].rdata, ahb_list[1].rdata));
    reg_expect(ADDR_GEOM, GEOM_RESET);
    reg_expect(ADDR_CORE_STATUS, 32'h1, 32'h1);
    restore_host();

    // a host reset alone in mid-frame, the core goes on
    run_frame(15, tag);
    repeat (200) @(negedge clk);
    @(negedge HCLK);
    host_reset(HOST_RESET_CYCLES);
    wait_answered(20000);
    repeat (20) @(negedge HCLK);
    reg_expect(ADDR_IRQ, 32'h1 | (32'(last_answered) << 4), 32'hF1);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_GEOM, GEOM_RESET);
    expect_idle_status();
    run_frame(15, tag);
    wait_answered(20000);
    check_ring();
    restore_host();
    clear_frame_done();

    // a core reset alone, with accesses during it
    core_reset_begin();
    poll(ADDR_HOST_STATUS, 32'h1, 32'h1, 200, "core reset seen by the host");
    ahb_single(1'b0, ADDR_CORE_STATUS, '0, 3'd2, result);
    if (!result.error) fail("CORE_STATUS read while the core is in reset ended OKAY");
    ahb_single(1'b0, ADDR_SUM + 12'h18, '0, 3'd2, result);
    if (!result.error) fail("SUM_LO read while the core is in reset ended OKAY");
    reg_expect(ADDR_GEOM, {5'd0, 11'(committed.lines), 9'd0, 7'(committed.cols)});
    commit_outstanding = 1'b1;
    tready_allowed = 1'b1;
    reg_write(ADDR_COMMIT, 32'h1);
    repeat (30) @(negedge HCLK);
    reg_expect(ADDR_COMMIT, 32'h1, 32'h1);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_running();
    poll(ADDR_COMMIT, 32'h3, 32'h0, 400, "commit held over a core reset");
    commit_outstanding = 1'b0;
    reg_expect(ADDR_CORE_STATUS, 32'h1, 32'h101);
    reg_expect(ADDR_IRQ, 32'h0, 32'h1);
    check_ring();
    run_frame(14, tag);
    wait_answered(20000);
    clear_frame_done();

    // A beat is offered in the first cycle after a core reset. It waits ten
    // cycles into the reset so that the synchronizer has acted.
    @(negedge clk);
    core_reset_begin();
    repeat (10) @(negedge clk);
    tag = queue_frame(frames[13], 9);
    repeat (CORE_RESET_CYCLES - 10) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    if (tag_first[tag] >= 0) fail("input beat taken after a core reset before any commit");
    reg_expect(ADDR_CORE_STATUS, 32'h0, 32'h101);
    expect_frame(13, 9, tag);
    next_number = 10;
    commit(committed);
    wait_answered(20000);
    clear_frame_done();

    // both resets together
    @(negedge HCLK);
    apply_reset(RESET_BOTH);
    wait_core_running();
    reg_expect(ADDR_GEOM, GEOM_RESET);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_IRQ, 32'h0);
    reg_expect(ADDR_CORE_STATUS, 32'h0, 32'h101);
    restore_host();
    commit(committed);
    run_frame(14, tag);
    wait_answered(20000);
    clear_frame_done();

    // every delay into every crossing, in a seeded order
    for (int crossing = 0; crossing < 5; crossing++)
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay < 16; delay++)
          order.push_back(crossing * 100 + kind * 20 + delay);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    frame_select = 0;
    foreach (order[i])
      sweep_step(order[i] / 100, (order[i] % 100) / 20, order[i] % 20);
    check_ring();
    $display("reset sweep: %0d steps, %0d reads ended with ERROR, %0d transfers cut, frame done kept %0d lost %0d, commit taken after a core reset %0d of 24",
             order.size(), sweep_errors, sweep_cut, sweep_kept, sweep_lost, sweep_commits);
  endtask

  // insensitive blocks: flat, identical trials, coarser trial better, threshold 0,
  // then dark blocks whose results change with the last bit of the luminance
  task automatic test_sensitivity();
    watchdog = 60000;
    power_on();
    run_frames({16, 17, 18, 19, 36, 37});
    wait_answered(20000);
    check_ring();
    expect_idle_status();
  endtask

  // frame geometry at full rate, no-fit frames, and frame 42, which fits
  // although its last pass sums positive, since pass 6 summed negative
  task automatic test_geometry();
    watchdog = 200000;
    power_on();
    run_frames({20, 21, 23, 24, 25, 22, 21, 42});
    wait_answered(100000);
    check_ring();
    expect_idle_status();
  endtask

  // random input gaps and output back-pressure
  task automatic test_flow();
    int tag;

    watchdog = 150000;
    gap_percent   = 10 + random_below(50);
    ready_percent = 20 + random_below(70);
    ready_mode    = 1;
    $display("input gaps %0d%%, output ready %0d%%", gap_percent, ready_percent);
    power_on();
    run_frames({26, 27, 28, 29, 26});
    run_frames({20, 23, 24, 25, 21, 20});
    run_frames({27, 28});
    wait_answered(60000);

    // a long output stall with frames queued behind it
    ready_mode = 2;
    run_frames({29, 26, 27});
    repeat (4000) @(negedge clk);
    ready_mode = 1;
    wait_answered(60000);

    // Stall the output inside frames of 16 beats and release it, so that
    // the output buffer fills while the solver still has beats in flight.
    gap_percent = 0;
    ready_mode  = 0;
    run_frames({2, 2});
    stall_output(2, 1, 40, 30000);
    stall_output(1, 3, 25, 30000);
    ready_mode = 3;
    wait_answered(20000);
    ready_mode = 0;
    check_ring();
    expect_idle_status();
  endtask

  // functional clocks in test_mode, reset synchronizers bypassed
  task automatic test_testmode();
    watchdog = 20000;
    test_mode = 1'b1;
    scan_en   = 1'b0;
    power_on();
    run_frames({13, 14});
    wait_answered(5000);
    check_ring();
    expect_idle_status();

    core_reset(CORE_RESET_CYCLES);
    wait_core_running();
    reg_expect(ADDR_CORE_STATUS, 32'h0, 32'h1);
    settings_known = 1'b0;
    run_frames({15, 13});
    wait_answered(5000);
    check_ring();
    expect_idle_status();

    // Shift mode with both resets released, then back to functional mode.
    // Nothing is checked while the chains shift, because a netlist shifts
    // its flip-flops and its outputs are then meaningless.
    checking    = 1'b0;
    ready_mode  = 2;
    clk_period  = SHIFT_PERIOD;
    hclk_period = SHIFT_PERIOD;
    scan_en     = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge clk);

    scan_en     = 1'b0;
    test_mode   = 1'b0;
    clk_period  = functional_clk_period;
    hclk_period = functional_hclk_period;
    ready_mode  = 0;
    power_on();
    settings_known = 1'b0;
    run_frames({14, 13});
    wait_answered(5000);
    check_ring();
    expect_idle_status();
  endtask

  // framing errors: error frames, sticky bit, realignment
  task automatic test_framing();
    int           tag;
    stream_item_t item;
    frame_t       broken;

    watchdog = 60000;
    power_on();
    run_frame(30, tag);
    wait_answered(20000);
    expect_sticky(1'b0, "after an intact frame");

    // tlast in the middle of a line on rec0
    broken = frames[30];
    broken.seed = 110;
    for (int s = 0; s < 3; s++) begin
      item = make_item(broken, next_number, s, -1);
      if (s == 1) item.early_tlast = 2 * broken.cols + 3;
      push_item(s, item);
    end
    expect_error(next_number);
    next_number++;
    run_frame(31, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after a tlast inside a line");

    // tlast missing at the end of the first line on the source
    for (int s = 0; s < 3; s++) begin
      item = make_item(broken, next_number, s, -1);
      if (s == 0) item.missing_tlast = 2 * broken.cols - 1;
      push_item(s, item);
    end
    expect_error(next_number);
    next_number++;
    run_frame(32, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after a missing tlast");

    // start of frame before the configured line count
    for (int s = 0; s < 3; s++) begin
      item = make_item(broken, next_number, s, -1);
      item.beats = 2 * broken.cols * (broken.lines - 12);
      push_item(s, item);
    end
    expect_error(next_number);
    next_number++;
    run_frame(33, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after a short frame");

    // QP_b equal to QP_a, then below it
    broken.qp_b = broken.qp_a;
    void'(queue_frame(broken, next_number));
    expect_error(next_number);
    next_number++;
    run_frame(34, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after QP_b equal to QP_a");

    broken.qp_b = broken.qp_a - 3;
    void'(queue_frame(broken, next_number));
    expect_error(next_number);
    next_number++;
    run_frame(31, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after QP_b below QP_a");

    // stray beats between frames on rec1, the frame itself is intact
    item = make_item(frames[35], next_number, 2, -1);
    item.junk = 3;
    push_item(2, item);
    item = make_item(frames[35], next_number, 0, -1);
    push_item(0, item);
    item = make_item(frames[35], next_number, 1, -1);
    push_item(1, item);
    expect_frame(35, next_number, -1);
    next_number++;
    wait_answered(20000);
    expect_sticky(1'b1, "after stray beats");

    // tlast missing on the last beat of a frame
    broken.qp_b = frames[30].qp_b;
    for (int s = 0; s < 3; s++) begin
      item = make_item(broken, next_number, s, -1);
      if (s == 2) item.missing_tlast = item.beats - 1;
      push_item(s, item);
    end
    expect_error(next_number);
    next_number++;
    run_frame(30, tag);
    wait_answered(20000);
    expect_sticky(1'b1, "after a missing tlast on the last beat");

    // A start of frame on every beat ends each frame at its second beat.
    // These error frames finish faster than their frame-done events cross to
    // the host, so the events back up in the core. The run then waits long
    // enough for every event to be delivered before it checks IRQ.
    for (int k = 0; k < BURST_FRAMES; k++) begin
      for (int s = 0; s < 3; s++) begin
        item = make_item(frames[30], next_number, s, -1);
        item.beats = 1;
        push_item(s, item);
      end
      expect_error(next_number);
      next_number++;
    end
    run_frame(31, tag);
    wait_answered(40000);
    expect_sticky(1'b1, "after a start of frame on every beat");
    repeat (4000) @(negedge clk);
    clear_frame_done();
    repeat (200) @(negedge HCLK);
    reg_expect(ADDR_IRQ, 32'h0, 32'h1);
    check_ring();
    expect_idle_status();

    // frames broken on their first beat
    break_first_beat(39, 40, 1, 1'b0);
    break_first_beat(40, 41, 2, 1'b1);
    check_ring();
    expect_idle_status();
  endtask

  string stream_names [3] = '{"s_src", "s_rec0", "s_rec1"};
  string break_names [2]  = '{"tlast on the first beat", "start of frame moved to the end of line 0"};

  // intact, broken and intact frames sent back to back
  task automatic break_first_beat(int lead_id, int follow_id, int stream_index, bit moved_sof);
    int           tag;
    stream_item_t item;
    frame_t       broken;

    run_frame(lead_id, tag);
    broken = frames[lead_id];
    broken.seed = 111 + stream_index;
    step_label = $sformatf("%s on %s in frame %0d, between list ids %0d and %0d", break_names[moved_sof],
                           stream_names[stream_index], next_number & 15, lead_id, follow_id);
    for (int s = 0; s < 3; s++) begin
      item = make_item(broken, next_number, s, -1);
      // The moved start of frame is the last beat of line 0, so it carries
      // tlast. It carries the QP too, so the frame breaks on tlast alone.
      if (s == stream_index && moved_sof) begin
        item.drop_sof  = 1'b1;
        item.stray_sof = 2 * broken.cols - 1;
      end else if (s == stream_index) begin
        item.early_tlast = 0;
      end
      push_item(s, item);
    end
    expect_error(next_number);
    next_number++;
    run_frame(follow_id, tag);
    wait_answered(2000);
    expect_sticky(1'b1, "after a frame broken on its first beat");
    step_label = "";
  endtask

  // register map, responses and interrupt
  task automatic test_registers();
    int          tag;
    int          first;
    int          second;
    logic [31:0] data;
    frame_t      bad;
    frame_t      edge_case;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0};
    logic [11:0] unmapped [9] = '{12'h018, 12'h01C, 12'h034, 12'h040, 12'h0FC, 12'h180, 12'h184, 12'h800, 12'hFFC};
    int          order [10]   = '{0, 2, 0, 4, 2, 3, 2, 30, 0, 1};

    watchdog = 80000;
    power_on();

    // reset values
    reg_expect(ADDR_ID,          ID_VALUE);
    reg_expect(ADDR_CTRL,        32'h0);
    reg_expect(ADDR_COMMIT,      32'h0);
    reg_expect(ADDR_HOST_STATUS, 32'h0);
    reg_expect(ADDR_IRQ,         32'h0);
    reg_expect(ADDR_CORE_STATUS, 32'h0);
    reg_expect(ADDR_GEOM,        GEOM_RESET);
    reg_expect(ADDR_THRESH,      THRESH_RESET);
    reg_expect(ADDR_CLAMP,       CLAMP_RESET);
    reg_expect(ADDR_TARGET,      TARGET_RESET);
    reg_expect(ADDR_MASK,        32'h0);
    check_ring();

    // read and write, unused bits read zero
    foreach (patterns[i]) begin
      logic [31:0] pattern;
      pattern = patterns[i];
      reg_write(ADDR_CTRL,   pattern);
      reg_write(ADDR_GEOM,   pattern);
      reg_write(ADDR_THRESH, pattern);
      reg_write(ADDR_CLAMP,  pattern);
      reg_write(ADDR_TARGET, pattern);
      reg_write(ADDR_MASK,   pattern);
      reg_expect(ADDR_CTRL,   pattern & 32'h0000_0001);
      reg_expect(ADDR_GEOM,   pattern & 32'h07FF_007F);
      reg_expect(ADDR_THRESH, pattern & 32'h0000_7FFF);
      reg_expect(ADDR_CLAMP,  pattern & 32'h0000_FFFF);
      reg_expect(ADDR_TARGET, pattern & 32'h7FFF_7FFF);
      reg_expect(ADDR_MASK,   pattern & 32'h0000_00FF);
    end
    reg_write(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_CORE_STATUS, 32'h0);

    // writes to read-only registers are ignored
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_HOST_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ, 32'hFFFF_FFF0);
    reg_write(ADDR_CORE_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SUM + 12'h20, 32'hFFFF_FFFF);
    reg_write(ADDR_SUM + 12'h24, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_HOST_STATUS, 32'h0);
    reg_expect(ADDR_IRQ, 32'h0);
    reg_expect(ADDR_CORE_STATUS, 32'h0);
    check_ring();

    // word access only
    reg_write(ADDR_MASK, 32'h33);
    for (int size = 0; size < 4; size++)
      if (size != 2) begin
        reg_expect_error(1'b1, ADDR_MASK, 3'(size));
        reg_expect_error(1'b0, ADDR_MASK, 3'(size));
        reg_expect_error(1'b0, ADDR_ID, 3'(size));
      end
    reg_expect(ADDR_MASK, 32'h33);

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] addr;
      addr = unmapped[i];
      reg_expect_error(1'b0, addr, 3'd2);
      reg_expect_error(1'b1, addr, 3'd2);
    end
    reg_expect(ADDR_MASK, 32'h33);

    // overlapped transfers
    ahb_list.delete();
    ahb_list.push_back(ahb_item(1'b1, ADDR_THRESH, 32'h0000_1234, 3'd2));
    ahb_list.push_back(ahb_item(1'b1, ADDR_TARGET, 32'h3000_1000, 3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_ID,     32'h0,         3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_THRESH, 32'h0,         3'd2));
    ahb_list.push_back(ahb_item(1'b0, 12'h034,     32'h0,         3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_CORE_STATUS, 32'h0,    3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_TARGET, 32'h0,         3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_SUM,    32'h0,         3'd2));
    ahb_list.push_back(ahb_item(1'b0, ADDR_MASK,   32'h0,         3'd2));
    @(negedge HCLK);
    ahb_run();
    if (ahb_list[2].rdata !== ID_VALUE || ahb_list[3].rdata !== 32'h1234 || !ahb_list[4].error ||
        ahb_list[5].rdata !== 32'h0 || ahb_list[6].rdata !== 32'h3000_1000 || ahb_list[7].rdata !== 32'h0 ||
        ahb_list[8].rdata !== 32'h33)
      fail($sformatf("overlapped transfers read %h %h %b %h %h %h %h", ahb_list[2].rdata, ahb_list[3].rdata,
                     ahb_list[4].error, ahb_list[5].rdata, ahb_list[6].rdata, ahb_list[7].rdata, ahb_list[8].rdata));
    for (int i = 0; i < ahb_list.size(); i++)
      if (i != 4 && ahb_list[i].error) fail($sformatf("overlapped transfer %0d ended with ERROR", i));

    // illegal settings leave the core without settings
    edge_case = frames[13];
    for (int c = 0; c < 6; c++) begin
      bad = edge_case;
      case (c)
        0: bad.cols = 3;
        1: bad.cols = 65;
        2: bad.lines = 0;
        3: begin bad.cols = 64; bad.lines = 513; end
        4: begin bad.ofs_min = 5; bad.ofs_max = 4; end
        default: begin bad.target_lo = 16001; bad.target_hi = 16000; end
      endcase
      apply_settings(edge_case);
      apply_settings(bad);
    end

    // every column count at 16 lines
    edge_case = frames[13];
    edge_case.lines = 16;
    for (int c = 0; c < 128; c++) begin
      edge_case.cols = c;
      apply_settings(edge_case);
    end

    // Every column count that can pass 2,048 blocks, at the last legal
    // line count and one line more. The extra line adds a block row.
    for (int c = 17; c <= 64; c++) begin
      edge_case.cols = c;
      edge_case.lines = 16 * (2048 / c);
      apply_settings(edge_case);
      edge_case.lines++;
      apply_settings(edge_case);
    end

    // the limits themselves are legal
    edge_case.cols = 64;
    edge_case.lines = 512;
    edge_case.ofs_min = 3;
    edge_case.ofs_max = 3;
    edge_case.target_lo = 9000;
    edge_case.target_hi = 9000;
    apply_settings(edge_case);
    edge_case = frames[13];
    edge_case.cols = 4;
    edge_case.lines = 1;
    apply_settings(edge_case);
    apply_settings(bad);
    tag = queue_frame(frames[13], 0);
    repeat (300) @(negedge clk);
    if (tag_first[tag] >= 0) fail("input beat taken with illegal settings");
    expect_frame(13, 0, tag);
    next_number = 1;
    apply_settings(frames[13]);
    wait_answered(20000);

    // interrupt, enabled and not
    repeat (20) @(negedge HCLK);
    reg_expect(ADDR_IRQ, 32'h01, 32'hF1);
    reg_expect(ADDR_HOST_STATUS, 32'h2);
    if (irq !== 1'b0) fail("irq high with CTRL.irq_enable clear");
    reg_write(ADDR_CTRL, 32'h1);
    repeat (2) @(negedge HCLK);
    if (irq !== 1'b1) fail("irq low with IRQ[0] and CTRL.irq_enable set");
    reg_write(ADDR_IRQ, 32'h0);
    reg_expect(ADDR_IRQ, 32'h01, 32'hF1);
    reg_write(ADDR_IRQ, 32'h1);
    reg_expect(ADDR_IRQ, 32'h00, 32'h01);
    reg_expect(ADDR_HOST_STATUS, 32'h0);
    repeat (2) @(negedge HCLK);
    if (irq !== 1'b0) fail("irq high after IRQ was cleared");

    run_frame(14, tag);
    first = next_number - 1;
    wait_answered(20000);
    repeat (20) @(negedge HCLK);
    reg_expect(ADDR_IRQ, 32'h1 | (32'(first) << 4), 32'hF1);
    if (irq !== 1'b1) fail("irq low after a frame done");
    reg_write(ADDR_IRQ, 32'h1);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_IRQ, 32'h0 | (32'(first) << 4), 32'hF1);
    expect_idle_status();

    // SUM_HI follows the last captured entry
    second = 0;
    reg_expect(ADDR_SUM + 12'(8 * second), ring[second][31:0]);
    reg_expect(ADDR_SUM + 12'(8 * first + 4), ring[second][63:32]);
    reg_expect(ADDR_SUM + 12'(8 * first), ring[first][31:0]);
    reg_expect(ADDR_SUM + 12'(8 * second + 4), ring[first][63:32]);
    reg_expect(ADDR_SUM + 12'h78 + 12'h4, ring[first][63:32]);
    check_ring();

    // summary reads back to back, each address phase taken as the last read ends
    ahb_list.delete();
    foreach (order[i]) ahb_list.push_back(ahb_item(1'b0, ADDR_SUM + 12'(4 * order[i]), 32'h0, 3'd2));
    @(negedge HCLK);
    ahb_run();
    second = 0;
    foreach (order[i]) begin
      if (order[i] % 2 == 0) second = order[i] / 2;
      data = order[i] % 2 ? ring[second][63:32] : ring[second][31:0];
      if (ahb_list[i].error || ahb_list[i].rdata !== data)
        fail($sformatf("back-to-back read %0d of %s reads %h %s, expected %h", i,
                       register_name(ahb_list[i].addr), ahb_list[i].rdata,
                       ahb_list[i].error ? "ERROR" : "OKAY", data));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // One process per test keeps each generated coroutine small
  initial load_cases();

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    #0;
    if (!(test_name inside {"workload", "context", "realign", "resets", "sensitivity",
                            "geometry", "flow", "framing", "registers", "testmode",
                            "largest"}))
      fail($sformatf("unknown test '%s'", test_name));
  end

  initial begin #0; if (test_name == "workload")    begin test_workload();    finish_test(); end end
  initial begin #0; if (test_name == "context")     begin test_context();     finish_test(); end end
  initial begin #0; if (test_name == "realign")     begin test_realign();     finish_test(); end end
  initial begin #0; if (test_name == "resets")      begin test_resets();      finish_test(); end end
  initial begin #0; if (test_name == "sensitivity") begin test_sensitivity(); finish_test(); end end
  initial begin #0; if (test_name == "geometry")    begin test_geometry();    finish_test(); end end
  initial begin #0; if (test_name == "flow")        begin test_flow();        finish_test(); end end
  initial begin #0; if (test_name == "framing")     begin test_framing();     finish_test(); end end
  initial begin #0; if (test_name == "registers")   begin test_registers();   finish_test(); end end
  initial begin #0; if (test_name == "testmode")    begin test_testmode();    finish_test(); end end
  initial begin #0; if (test_name == "largest")     begin test_largest();     finish_test(); end end

endmodule
