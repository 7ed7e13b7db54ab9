// ----------------------------------------------------------------------------
// aaf_ref_pkg.sv  Testbench reference model of the prefilter
// ----------------------------------------------------------------------------
package aaf_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LUMA_TAPS   = 9;
  localparam int NH          = (LUMA_TAPS - 1) / 2;
  localparam int FACTOR_ONE  = 'h800;
  localparam int MAX_WIDTH   = 3840;
  localparam int MAX_HEIGHT  = 2160;
  localparam int ROW_POINTS  = 256;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic int sign14(int value);
    value = value & 'h3fff;
    return (value >= 'h2000) ? value - 'h4000 : value;
  endfunction

  function automatic int clamp_factor(int value);
    return (value > FACTOR_ONE) ? FACTOR_ONE : value;
  endfunction

  // Normalization: reciprocal and shift of one coefficient sum
  function automatic void reciprocal(input int sum, output int recip, output int shift);
    longint divisor;
    int p;

    divisor = (sum >= 1024) ? longint'(sum) : 64'sd1024;
    p = 10;
    while ((divisor >> (p + 1)) != 0)
      p++;
    recip = int'((64'd1 << (p + 16)) / divisor);
    shift = p;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int clip10(longint value);
    if (value > 1023)
      return 1023;
    if (value < 0)
      return 0;
    return int'(value);
  endfunction

  // Bilinear factor between four grid points
  function automatic int interpolate(int p00, int p10, int p01, int p11, int fx, int fy);
    int a;
    int c;

    a = p00 * (16 - fy) + p01 * fy;
    c = p10 * (16 - fy) + p11 * fy;
    return (a * (16 - fx) + c * fx + 128) >> 8;
  endfunction

  // ==========================================================================
  // Kernel and coefficient tables
  // ==========================================================================

  class aaf_kernel;
    bit enable = 0;
    int k0 = 0;
    int words[64] = '{default: 0};

    function aaf_kernel copy();
      aaf_kernel other = new();
      other.enable = enable;
      other.k0 = k0;
      other.words = words;
      return other;
    endfunction

    function int tap(int k, int factor);
      int arg;
      int lo;
      int hi;

      if (!enable)
        return (k == 0) ? 4096 : 0;
      if (k == 0)
        return k0;
      arg = k * factor;
      if (arg >= 4096)
        return 0;
      lo = sign14(words[arg >> 6]);
      hi = sign14(words[arg >> 6] >> 14);
      return lo + (((hi - lo) * (arg & 63)) >>> 6);
    endfunction
  endclass

  // Every coefficient set of one frame, indexed by factor 0..0x800
  class aaf_coef_table;
    int vert[FACTOR_ONE + 1][5];
    int vert_recip[FACTOR_ONE + 1];
    int vert_shift[FACTOR_ONE + 1];
    int horz[FACTOR_ONE + 1][NH + 1];
    int luma_recip[FACTOR_ONE + 1];
    int luma_shift[FACTOR_ONE + 1];
    int chroma_recip[FACTOR_ONE + 1];
    int chroma_shift[FACTOR_ONE + 1];

    function new(aaf_kernel kernel);
      int sum_v;
      int sum_y;
      int sum_c;

      for (int b = 0; b <= FACTOR_ONE; b++) begin
        sum_v = 0;
        for (int k = 0; k <= 4; k++) begin
          vert[b][k] = kernel.tap(k, b);
          sum_v += (k == 0) ? vert[b][k] : 2 * vert[b][k];
        end
        reciprocal(sum_v, vert_recip[b], vert_shift[b]);

        sum_y = 0;
        sum_c = 0;
        for (int k = 0; k <= NH; k++) begin
          horz[b][k] = kernel.tap(k, b);
          sum_y += (k == 0) ? horz[b][k] : 2 * horz[b][k];
          if (k % 2 == 0)
            sum_c += (k == 0) ? horz[b][k] : 2 * horz[b][k];
        end
        reciprocal(sum_y, luma_recip[b], luma_shift[b]);
        reciprocal(sum_c, chroma_recip[b], chroma_shift[b]);
      end
    endfunction
  endclass

  // ==========================================================================
  // Maps
  // ==========================================================================

  class aaf_map;
    int number = 0;
    int epoch = 0;
    int order = 0;
    bit ended = 0;
    int points[$];
    int row_start[$];
    int row_length[$];
    int open_length = 0;

    function new(int number, int epoch, int order);
      this.number = number;
      this.epoch = epoch;
      this.order = order;
    endfunction

    function void add(int point, bit last);
      if (open_length < ROW_POINTS) begin
        points.push_back(point);
        open_length++;
      end
      if (last)
        close_row();
    endfunction

    function void close_row();
      row_start.push_back(points.size() - open_length);
      row_length.push_back(open_length);
      open_length = 0;
    endfunction

    // A map that ends early keeps its partly received row as its last row
    function void finish();
      if (open_length > 0)
        close_row();
      ended = 1;
    endfunction

    // Point (i, j) after the row and point clamps; -1 while the row is still missing
    function int point(int i, int j);
      int rows = row_length.size();

      if (j >= rows) begin
        if (!ended || rows == 0)
          return -1;
        j = rows - 1;
      end
      if (i >= row_length[j])
        i = row_length[j] - 1;
      return points[row_start[j] + i];
    endfunction
  endclass

  // ==========================================================================
  // Frames
  // ==========================================================================

  class aaf_frame;
    int index = 0;
    int number = 0;
    int width = 0;
    int height = 0;
    int lines = 0;
    bit ended = 0;
    bit full_height = 0;
    bit dropping = 0;
    bit truncated = 0;
    bit map_hit = 0;
    longint map_hit_cycle = 0;
    bit factors_reset = 0;
    int start_epoch = 0;
    aaf_kernel kernel;

    int pixels[$];
    longint accept_cycle[$];
    int line_pixels[$];
    longint line_cycles[$];

    // Outputs seen on m_axis
    int out_beats[$];
    longint out_cycle[$];

    // Reference results
    bit computed = 0;
    bit paired = 0;
    aaf_map map;
    bit no_map = 0;
    bit map_missing = 0;
    int constant_h = 0;
    int constant_v = 0;
    bit factors_known = 0;
    int expected[];
    bit factor_row_known[];
    int last_h = 0;
    int last_v = 0;

    // A frame cut by a core reset is compared only where its input arrived
    function int expected_lines();
      int reach = lines + (line_pixels.size() > 0) + 4;

      if (ended)
        return lines;
      return (reach < height) ? reach : height;
    endfunction

    function int expected_beats();
      return width * lines;
    endfunction
  endclass

  // ==========================================================================
  // Block reference: framing, configuration, maps, pairing and filter
  // ==========================================================================

  class aaf_ref;
    // Configuration registers
    int width = 0;
    int height = 0;
    int kernel_index = 0;
    int previous_sample = 0;
    aaf_kernel kernel;

    // Streams
    aaf_frame frames[$];
    aaf_frame current;
    aaf_map maps[$];
    aaf_map current_map;
    int map_epoch = 0;
    bit pending_factor_reset = 0;

    // Pairing and factor state, advanced frame by frame in order
    int map_cursor = 0;
    int last_h = 0;
    int last_v = 0;
    bit last_known = 0;
    int last_epoch = 0;

    function new();
      kernel = new();
      core_reset();
      last_h = FACTOR_ONE;
      last_v = FACTOR_ONE;
      last_known = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset();
      if (current != null)
        current.truncated = 1;
      current = null;
      width = MAX_WIDTH;
      height = MAX_HEIGHT;
      kernel_index = 0;
      previous_sample = 0;
      kernel.enable = 0;
      kernel.k0 = 0;
      pending_factor_reset = 1;
    endfunction

    function void map_reset();
      if (current_map != null)
        current_map.finish();
      current_map = null;
      map_epoch++;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    function void config_write(int address, int data);
      int sample;

      case (address)
        'h00: begin
          width = (data < 16) ? 16 : (data > MAX_WIDTH) ? MAX_WIDTH : data;
          width = width & ~1;
        end
        'h01: height = (data < 16) ? 16 : (data > MAX_HEIGHT) ? MAX_HEIGHT : data;
        'h02: kernel.enable = data[0];
        'h03: kernel_index = data & 63;
        'h04: begin
          sample = data & 'h3fff;
          if (kernel_index == 0)
            kernel.k0 = sign14(sample);
          else
            kernel.words[kernel_index - 1] = (sample << 14) | previous_sample;
          if (kernel_index == 63)
            kernel.words[63] = sample;
          previous_sample = sample;
          kernel_index = (kernel_index + 1) % 64;
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Video stream (accepted beats, in order)
    // ------------------------------------------------------------------------

    function void video_beat(int data, bit user, bit last, longint cycle);
      if (data[23]) begin
        if (current != null)
          end_frame();
        config_write((data >> 16) & 'h7f, data & 'hffff);
      end else if (user) begin
        if (current != null)
          end_frame();
        start_frame((data >> 20) & 7);
        add_pixel(data, last, cycle);
      end else if (current != null) begin
        if (current.dropping) begin
          if (last)
            current.dropping = 0;
        end else begin
          add_pixel(data, last, cycle);
        end
      end
    endfunction

    function void start_frame(int number);
      current = new();
      current.index = frames.size();
      current.number = number;
      current.width = width;
      current.height = height;
      current.kernel = kernel.copy();
      current.start_epoch = map_epoch;
      current.factors_reset = pending_factor_reset;
      pending_factor_reset = 0;
      frames.push_back(current);
    endfunction

    function void add_pixel(int data, bit last, longint cycle);
      bit long_line;

      current.line_pixels.push_back(data & 'hfffff);
      current.line_cycles.push_back(cycle);
      if (last || current.line_pixels.size() == current.width) begin
        long_line = !last;
        complete_line();
        if (long_line && current != null)
          current.dropping = 1;
      end
    endfunction

    // Short lines repeat their last pixel up to the width
    function void complete_line();
      int fill = current.line_pixels[current.line_pixels.size() - 1];

      while (current.line_pixels.size() < current.width) begin
        current.line_pixels.push_back(fill);
        current.line_cycles.push_back(-1);
      end
      foreach (current.line_pixels[n]) begin
        current.pixels.push_back(current.line_pixels[n]);
        current.accept_cycle.push_back(current.line_cycles[n]);
      end
      current.line_pixels.delete();
      current.line_cycles.delete();
      current.lines++;
      if (current.lines == current.height) begin
        current.ended = 1;
        current.full_height = 1;
        current = null;
      end
    endfunction

    // Early start of frame or configuration beat inside a frame
    function void end_frame();
      if (current.line_pixels.size() > 0)
        complete_line();
      if (current != null) begin
        current.ended = 1;
        current = null;
      end
    endfunction

    // Pixels received so far, in raster order, including a partial line
    function int received(aaf_frame frame);
      return frame.pixels.size() + frame.line_pixels.size();
    endfunction

    // ------------------------------------------------------------------------
    // Map stream (accepted beats, in order)
    // ------------------------------------------------------------------------

    function void map_beat(int data, int tid, bit user, bit last);
      int point = (clamp_factor((data >> 12) & 'hfff) << 12) | clamp_factor(data & 'hfff);

      if (user) begin
        if (current_map != null)
          current_map.finish();
        current_map = new(tid, map_epoch, maps.size());
        maps.push_back(current_map);
      end
      if (current_map != null)
        current_map.add(point, last);
    endfunction

    // ------------------------------------------------------------------------
    // Pairing by number, frame by frame in order
    // ------------------------------------------------------------------------

    function void pair(aaf_frame frame);
      aaf_map head;
      int distance;

      while (map_cursor < maps.size() && maps[map_cursor].epoch < frame.start_epoch)
        map_cursor++;
      forever begin
        if (map_cursor >= maps.size()) begin
          frame.map_missing = 1;
          frame.no_map = 1;
          break;
        end
        head = maps[map_cursor];
        distance = (frame.number - head.number) & 7;
        if (distance == 0) begin
          frame.map = head;
          map_cursor++;
          break;
        end else if (distance <= 4) begin
          map_cursor++;
        end else begin
          frame.no_map = 1;
          break;
        end
      end
      frame.paired = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Expected output of one frame
    // ------------------------------------------------------------------------

    function void compute(aaf_frame frame);
      aaf_coef_table coefs;
      int w;
      int h;
      int known;
      int luma_in[];
      int chroma_in[];
      int factor_h[];
      int factor_v[];
      int vert_y[];
      int vert_c[];
      int rows[9];
      int i;
      int j;
      int fx;
      int fy;
      int p00;
      int p10;
      int p01;
      int p11;
      int b;
      int pixel;
      int pair_y;
      int pair_c;
      longint acc_y;
      longint acc_c;
      int luma;
      int chroma;

      if (frame.computed)
        return;
      // A map reset since the previous frame leaves its last factors uncertain
      if (frame.factors_reset) begin
        last_h = FACTOR_ONE;
        last_v = FACTOR_ONE;
        last_known = 1;
      end else if (frame.start_epoch != last_epoch) begin
        last_known = 0;
      end
      last_epoch = frame.start_epoch;
      pair(frame);

      w = frame.width;
      h = frame.expected_lines();
      known = received(frame);

      // Image after line completion; unknown pixels read as zero
      luma_in = new[w * h];
      chroma_in = new[w * h];
      for (int n = 0; n < w * h; n++) begin
        pixel = 0;
        if (n < frame.pixels.size())
          pixel = frame.pixels[n];
        else if (n - frame.pixels.size() < frame.line_pixels.size())
          pixel = frame.line_pixels[n - frame.pixels.size()];
        luma_in[n] = pixel & 'h3ff;
        chroma_in[n] = (pixel >> 10) & 'h3ff;
      end

      // Factors at every pixel
      factor_h = new[w * h];
      factor_v = new[w * h];
      frame.factor_row_known = new[h];
      frame.constant_h = last_h;
      frame.constant_v = last_v;
      frame.factors_known = frame.no_map ? last_known : 1;
      for (int y = 0; y < h; y++) begin
        frame.factor_row_known[y] = 1;
        for (int x = 0; x < w; x++) begin
          if (frame.no_map) begin
            factor_h[y * w + x] = last_h;
            factor_v[y * w + x] = last_v;
          end else begin
            i = x >> 4;
            fx = x & 15;
            j = y >> 4;
            fy = y & 15;
            p00 = frame.map.point(i, j);
            p10 = frame.map.point(i + 1, j);
            p01 = frame.map.point(i, j + 1);
            p11 = frame.map.point(i + 1, j + 1);
            if (p00 < 0 || p10 < 0 || p01 < 0 || p11 < 0) begin
              frame.factor_row_known[y] = 0;
              factor_h[y * w + x] = FACTOR_ONE;
              factor_v[y * w + x] = FACTOR_ONE;
            end else begin
              factor_h[y * w + x] = interpolate(p00 & 'hfff, p10 & 'hfff, p01 & 'hfff, p11 & 'hfff, fx, fy);
              factor_v[y * w + x] = interpolate(p00 >> 12, p10 >> 12, p01 >> 12, p11 >> 12, fx, fy);
            end
          end
        end
      end

      // Factors left for the next frame without a map
      frame.last_h = factor_h[w * h - 1];
      frame.last_v = factor_v[w * h - 1];
      if (frame.truncated) begin
        last_h = FACTOR_ONE;
        last_v = FACTOR_ONE;
        last_known = 1;
      end else begin
        last_h = frame.last_h;
        last_v = frame.last_v;
        last_known = frame.full_height && !frame.map_hit && frame.factors_known &&
                     frame.factor_row_known[h - 1];
      end

      // Vertical then horizontal pass, row by row
      coefs = new(frame.kernel);
      frame.expected = new[w * h];
      vert_y = new[w];
      vert_c = new[w];
      for (int y = 0; y < h; y++) begin
        for (int m = -4; m <= 4; m++)
          rows[m + 4] = (y + m < 0) ? 0 : (y + m > h - 1) ? h - 1 : y + m;
        for (int x = 0; x < w; x++) begin
          b = factor_v[y * w + x];
          acc_y = longint'(coefs.vert[b][0]) * luma_in[rows[4] * w + x];
          acc_c = longint'(coefs.vert[b][0]) * chroma_in[rows[4] * w + x];
          for (int k = 1; k <= 4; k++) begin
            pair_y = luma_in[rows[4 - k] * w + x] + luma_in[rows[4 + k] * w + x];
            pair_c = chroma_in[rows[4 - k] * w + x] + chroma_in[rows[4 + k] * w + x];
            acc_y += longint'(coefs.vert[b][k]) * pair_y;
            acc_c += longint'(coefs.vert[b][k]) * pair_c;
          end
          vert_y[x] = sat16((acc_y * coefs.vert_recip[b]) >>> (coefs.vert_shift[b] + 12));
          vert_c[x] = sat16((acc_c * coefs.vert_recip[b]) >>> (coefs.vert_shift[b] + 12));
        end
        for (int x = 0; x < w; x++) begin
          b = factor_h[y * w + x];
          acc_y = longint'(coefs.horz[b][0]) * vert_y[x];
          acc_c = longint'(coefs.horz[b][0]) * vert_c[x];
          for (int k = 1; k <= NH; k++) begin
            pair_y = vert_y[(x - k < 0) ? 0 : x - k] + vert_y[(x + k > w - 1) ? w - 1 : x + k];
            acc_y += longint'(coefs.horz[b][k]) * pair_y;

            // Chroma takes the even offsets, clamped to its own component
            if (k % 2 == 0) begin
              pair_c = vert_c[(x - k < 0) ? (x & 1) : x - k] +
                       vert_c[(x + k > w - 1) ? w - 2 + (x & 1) : x + k];
              acc_c += longint'(coefs.horz[b][k]) * pair_c;
            end
          end
          luma = clip10((acc_y * coefs.luma_recip[b] + (64'sd1 <<< (coefs.luma_shift[b] + 19)))
                        >>> (coefs.luma_shift[b] + 20));
          chroma = clip10((acc_c * coefs.chroma_recip[b] + (64'sd1 <<< (coefs.chroma_shift[b] + 19)))
                          >>> (coefs.chroma_shift[b] + 20));
          frame.expected[y * w + x] = (chroma << 10) | luma;
        end
      end
      frame.computed = 1;
    endfunction

    // Raster position of the last input that output (x, y) depends on
    function int needed_input(aaf_frame frame, int x, int y);
      int last_x = (x + 5 > frame.width - 1) ? frame.width - 1 : x + 5;
      int last_y = (y + 4 > frame.expected_lines() - 1) ? frame.expected_lines() - 1 : y + 4;

      return last_y * frame.width + last_x;
    endfunction
  endclass

endpackage
