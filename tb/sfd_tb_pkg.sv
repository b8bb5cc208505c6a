// ==================================================================
// sfd_tb_pkg.sv : stimulus pattern and scoreboard of the bench
// ==================================================================

package sfd_tb_pkg;
  import sfd_model_pkg::*;

  // ================================================================
  // Stream items
  // ================================================================

  typedef struct {
    bit        cfg;
    bit        last;
    bit [63:0] data;
  } sfd_item_t;

  function automatic sfd_item_t config_item(int address, bit [31:0] value);
    sfd_item_t item;
    item.cfg = 1;
    item.last = 0;
    item.data = {value, 24'h0, 8'(address)};
    return item;
  endfunction

  // ================================================================
  // Wafer pattern with noise and planted defects
  // ================================================================

  class sfd_pattern;
    int base;
    int noise;
    bit [31:0] lfsr;
    bit [31:0] seed;

    // periodic components: amplitude, cycles per 32 pixels in x and y, phase in 32nds
    int amplitude [$];
    int cycles_x [$];
    int cycles_y [$];
    int phase [$];
    int first_line [$];

    // defect offsets by swath position, line * 128 + x
    int defect [int];

    // pixels set outright, which take no wave, defect or noise
    bit [15:0] fixed [int];

    real cosine [32];

    function new(bit [31:0] noise_seed);
      base = 24000;
      noise = 0;
      seed = noise_seed;
      lfsr = noise_seed | 1;
      for (int k = 0; k < 32; k++) cosine[k] = $cos(2.0 * 3.14159265358979 * k / 32.0);
    endfunction

    function void restart();
      lfsr = seed | 1;
    endfunction

    function void add_wave(int amp, int cx, int cy, int ph = 0, int from_line = 0);
      amplitude.push_back(amp);
      cycles_x.push_back(cx);
      cycles_y.push_back(cy);
      phase.push_back(ph);
      first_line.push_back(from_line);
    endfunction

    function void add_point(int line, int x, int amp);
      int key;
      key = line * LINE_PIXELS + x;
      if (defect.exists(key)) defect[key] += amp;
      else defect[key] = amp;
    endfunction

    function void add_blob(int line, int x, int height, int width, int amp);
      for (int dy = 0; dy < height; dy++)
        for (int dx = 0; dx < width; dx++)
          add_point(line + dy, x + dx, amp);
    endfunction

    function void add_diagonal(int line, int x, int length, int direction, int amp);
      for (int k = 0; k < length; k++)
        add_point(line + k, x + direction * k, amp);
    endfunction

    // two arms joined at the bottom
    function void add_u(int line, int x, int amp);
      for (int k = 0; k < 3; k++) begin
        add_point(line + k, x, amp);
        add_point(line + k, x + 4, amp);
      end
      for (int k = 1; k < 4; k++) add_point(line + 3, x + k, amp);
    endfunction

    function bit [31:0] next_noise();
      lfsr = lfsr[0] ? ((lfsr >> 1) ^ 32'hA3000001) : (lfsr >> 1);
      return lfsr;
    endfunction

    function bit [15:0] pixel(int line, int x);
      real value;
      int key;
      bit [31:0] draw;
      int offset;
      value = base;
      foreach (amplitude[k])
        if (line >= first_line[k])
          value += amplitude[k] * cosine[(cycles_x[k] * x + cycles_y[k] * line + phase[k]) & 31];
      key = line * LINE_PIXELS + x;
      if (fixed.exists(key)) return fixed[key];
      if (defect.exists(key)) value += defect[key];
      if (noise > 0) begin
        draw = next_noise();
        offset = draw % (2 * noise + 1);
        value += offset - noise;
      end
      if (value < 0) value = 0;
      if (value > 65535) value = 65535;
      return 16'($rtoi(value));
    endfunction

    // one line as 32 beats
    function void line_items(int line, ref sfd_item_t items [$]);
      for (int b = 0; b < LINE_BEATS; b++) begin
        sfd_item_t item;
        item.cfg = 0;
        item.last = (b == LINE_BEATS - 1);
        for (int k = 0; k < 4; k++) item.data[16*k +: 16] = pixel(line, 4 * b + k);
        items.push_back(item);
      end
    endfunction
  endclass

  // ================================================================
  // Response of the masked transform
  // ================================================================

  typedef real sfd_plane_t [TILE][TILE];

  // The loops below take their bound from this variable, because a
  // constant bound lets Verilator unroll the 2D sums into a million
  // statements.
  int plane_size = TILE;

  // Weights w over the tile with x'(line, first) - x'(line, second) equal
  // to the sum of w x, where x' is the tile after the forward transform,
  // the gains and the unscaled inverse, without rounding or saturation.
  // Gains are given per bin, 1.0 for 32768.
  function automatic void pair_weights(sfd_plane_t gain, int line, int first, int second,
                                       output sfd_plane_t weight);
    sfd_plane_t impulse;
    real cosine [TILE];
    for (int m = 0; m < plane_size; m++) cosine[m] = $cos(2.0 * 3.14159265358979 * m / TILE);
    for (int y = 0; y < plane_size; y++)
      for (int x = 0; x < plane_size; x++) begin
        real sum;
        sum = 0;
        for (int kr = 0; kr < plane_size; kr++)
          for (int kc = 0; kc < plane_size; kc++)
            sum += gain[kr][kc] * cosine[(kr * y + kc * x) % TILE];
        impulse[y][x] = sum / (TILE * TILE);
      end
    for (int y = 0; y < plane_size; y++)
      for (int x = 0; x < plane_size; x++)
        weight[y][x] = impulse[(line - y + TILE) % TILE][(first - x + TILE) % TILE]
                     - impulse[(line - y + TILE) % TILE][(second - x + TILE) % TILE];
  endfunction

  // Gains that the model's mask and settings give each bin
  function automatic void model_gains(sfd_channel_model model, output sfd_plane_t gain);
    for (int kr = 0; kr < plane_size; kr++)
      for (int kc = 0; kc < plane_size; kc++) begin
        int address, half, field;
        field = sfd_tracker::locate(kr, kc, address, half);
        case (field)
          FIELD_DC:  gain[kr][kc] = model.active.dc_gain() / 32768.0;
          FIELD_NYQ: gain[kr][kc] = model.active.nyq_gain() / 32768.0;
          default:   gain[kr][kc] = model.tracker.gain[address][half] / 32768.0;
        endcase
      end
  endfunction

  // ================================================================
  // Scoreboard
  // ================================================================

  typedef struct {
    bit [63:0] word;
    int tile;
  } sfd_expected_t;

  class sfd_scoreboard;
    sfd_channel_model model;
    sfd_expected_t expected [$];
    sfd_tile_result tile_of [int];

    int pending_drops;
    int compared;
    int dropped;
    int status_seen;
    int status_dropped;
    int errors;
    int max_errors;
    bit no_drops;
    bit [63:0] received [$];

    // arrival of each status record
    int status_tile [$];
    longint status_cycle [$];
    int status_row [$];
    int status_col [$];
    int status_swath [$];

    function new(sfd_channel_model channel);
      model = channel;
      pending_drops = 0;
      compared = 0;
      dropped = 0;
      status_seen = 0;
      status_dropped = 0;
      errors = 0;
      max_errors = 8;
      no_drops = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_errors) $display("ERROR: %s", text);
    endfunction

    // Computes the next tile if its lines are complete
    function bit fill();
      sfd_tile_result result;
      if (!model.tile_ready()) return 0;
      result = model.compute_tile();
      tile_of[result.tile_index] = result;
      foreach (result.words[i]) begin
        sfd_expected_t entry;
        entry.word = result.words[i];
        entry.tile = result.tile_index;
        expected.push_back(entry);
      end
      return 1;
    endfunction

    static function bit same_record(bit [63:0] got, bit [63:0] want);
      if (got[63:62] != want[63:62]) return 0;
      if (got[63:62] == KIND_STATUS) return {got[63:20], got[3:0]} == {want[63:20], want[3:0]};
      return got == want;
    endfunction

    function string tile_name(int tile);
      sfd_tile_result r;
      r = tile_of[tile];
      return $sformatf("tile %0d (swath %0d, row %0d, column %0d)", tile, r.swath, r.row, r.col);
    endfunction

    function void receive(bit [63:0] word, longint cycle);
      int j;
      received.push_back(word);
      if (expected.size() == 0 && !fill()) begin
        error($sformatf("record with no complete tile behind it: %s", describe(word)));
        return;
      end

      // skipped entries are records that the queue dropped
      j = 0;
      forever begin
        if (j >= expected.size() && !fill()) begin
          error($sformatf("first mismatch in %s: expected %s, got %s", tile_name(expected[0].tile),
                          describe(expected[0].word), describe(word)));
          expected.pop_front();
          return;
        end
        if (same_record(word, expected[j].word)) break;
        j++;
      end
      if (j > 0 && no_drops)
        error($sformatf("first mismatch in %s: expected %s, got %s, and the queue cannot have been full",
                        tile_name(expected[0].tile), describe(expected[0].word), describe(word)));
      for (int k = 0; k < j; k++) begin
        if (expected[0].word[63:62] == KIND_STATUS) status_dropped++;
        void'(expected.pop_front());
      end
      pending_drops += j;
      dropped += j;

      if (word[63:62] == KIND_STATUS) begin
        int carried;
        sfd_tile_result r;
        carried = (pending_drops > 65535) ? 65535 : pending_drops;
        if (word[19:4] != carried)
          error($sformatf("%s: status carries %0d drops, %0d records are missing", tile_name(expected[0].tile),
                          word[19:4], carried));
        pending_drops = 0;
        r = tile_of[expected[0].tile];
        status_seen++;
        status_tile.push_back(expected[0].tile);
        status_cycle.push_back(cycle);
        status_row.push_back(r.row);
        status_col.push_back(r.col);
        status_swath.push_back(r.swath);
      end
      void'(expected.pop_front());
      compared++;
    endfunction

    // After a core reset the queue is empty and earlier tiles are gone
    function void flush();
      expected.delete();
      pending_drops = 0;
      model.skip_to_last_swath();
    endfunction

    // Every tile whose lines are complete has been reported
    function bit complete();
      if (expected.size() > 0) return 0;
      return !model.tile_ready();
    endfunction

    function bit status_received(int swath, int row, int col);
      foreach (status_tile[i])
        if (status_swath[i] == swath && status_row[i] == row && status_col[i] == col) return 1;
      return 0;
    endfunction
  endclass

endpackage
