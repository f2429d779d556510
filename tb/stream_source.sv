// Input stream source

module stream_source
  import mtp_tb_pkg::*;
(
  input  logic         clk,
  output logic [255:0] tdata,
  output logic [1:0]   tuser,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  logic [INPUT_LINE_BITS-1:0] beats [MAX_INPUT_BEATS];
  bit descriptor_end [MAX_INPUT_BEATS];
  int beat_count = 0;
  int next_beat = 0;
  int accepted_count = 0;
  int total_accepted = 0;
  int gap_left = 0;
  int gap_loaded_for = -1;
  bit running = 0;
  realtime descriptor_times [$];
  realtime taken_times [MAX_INPUT_BEATS];

  // Per batch with triangles, in the order of analyse: the first and last
  // descriptor after the batch's last level record, and their number
  int span_first [$];
  int span_last [$];
  int span_descriptors [$];
  bit restart_pending = 0;
  string case_name = "";

  // Extra source gaps: a beat waits 1 to gap_length idle cycles with
  // probability gap_percent
  int gap_percent = 0;
  int gap_length = 1;
  bit file_gaps = 1;
  logic [31:0] random_state = 32'h1234_5677;

  initial begin
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  // Load a case and return its beat count
  function automatic int load(string name);
    string path;
    int count;
    path = {CASE_FOLDER, "/", name, ".in.hex"};
    for (int index = 0; index < MAX_INPUT_BEATS; index++) begin
      beats[index] = '1;
      descriptor_end[index] = 1'b0;
    end
    $readmemh(path, beats);
    count = 0;
    while (count < MAX_INPUT_BEATS && beats[count] != '1) begin
      count++;
    end
    if (count == 0 || count == MAX_INPUT_BEATS) begin
      report_error($sformatf("%s: %0d input beats read", path, count));
    end
    case_name = name;
    beat_count = count;
    return count;
  endfunction

  // Load one beat of the bench's own
  function automatic void load_beat(logic [INPUT_LINE_BITS-1:0] beat);
    beats[0] = beat;
    beats[1] = '1;
    descriptor_end[0] = 1'b0;
    case_name = "single beat";
    beat_count = 1;
  endfunction

  // Walk the records as the block takes them. For each batch that holds a
  // descriptor, level_small tells whether all its triangles are of level 2
  // or less, saturated whether the source sends it without gaps, and
  // triangles_per_batch how many triangles it has. level_starts lists the
  // level records that follow other records. The last beat of every
  // descriptor that the block takes is marked in descriptor_end.
  function automatic void analyse(output bit level_small [$], output bit saturated [$], output int triangles,
                                  output int level_starts [$], output int triangles_per_batch [$]);
    logic [2:0] level_table [256];
    logic [1:0] kind;
    logic [1:0] previous_kind;
    logic [31:0] entry;
    logic [7:0] address;
    bit taken;
    bit batch_small;
    bit batch_saturated;
    int batch_triangles;
    int first;
    int last;
    int descriptors;
    int index;
    int length;
    level_small.delete();
    saturated.delete();
    level_starts.delete();
    triangles_per_batch.delete();
    span_first.delete();
    span_last.delete();
    span_descriptors.delete();
    first = -1;
    last = -1;
    descriptors = 0;
    triangles = 0;
    for (int slot = 0; slot < 256; slot++) begin
      level_table[slot] = 3'd0;
    end
    taken = 1'b0;
    batch_small = 1'b1;
    batch_saturated = gap_percent == 0;
    batch_triangles = 0;
    previous_kind = KIND_END;
    index = 0;
    while (index < beat_count) begin
      kind = beats[index][258:257];
      if (kind == KIND_LEVEL && previous_kind != KIND_LEVEL && index > 0) begin
        level_starts.push_back(index);
      end
      previous_kind = kind;

      // Discard beat by beat until a batch start
      if (!taken && !(kind == KIND_LEVEL && beats[index][30])) begin
        index++;
        continue;
      end
      taken = 1'b1;
      length = kind == KIND_DESCRIPTOR || kind == KIND_BLOCK ? 2 : 1;
      for (int beat = index; beat < index + length && beat < beat_count; beat++) begin
        if (file_gaps && beats[beat][267:260] != 8'd0) begin
          batch_saturated = 1'b0;
        end
      end

      case (kind)
        KIND_LEVEL: begin
          first = -1;
          descriptors = 0;
          for (int slot = 0; slot < 8; slot++) begin
            entry = beats[index][32 * slot +: 32];
            if (entry[31]) begin
              level_table[entry[7:0]] = entry[10:8] > 3'd5 ? 3'd5 : entry[10:8];
            end
          end
        end
        KIND_DESCRIPTOR: begin
          address = beats[index + 1][167:160];
          descriptor_end[index + 1] = 1'b1;
          if (first < 0) begin
            first = index;
          end
          last = index;
          descriptors++;
          triangles++;
          batch_triangles++;
          if (level_table[address] > 3'd2) begin
            batch_small = 1'b0;
          end
        end
        KIND_END: begin
          if (batch_triangles > 0) begin
            level_small.push_back(batch_small);
            saturated.push_back(batch_saturated);
            triangles_per_batch.push_back(batch_triangles);
            span_first.push_back(first);
            span_last.push_back(last);
            span_descriptors.push_back(descriptors);
          end
          first = -1;
          descriptors = 0;
          batch_small = 1'b1;
          batch_saturated = gap_percent == 0;
          batch_triangles = 0;
        end
        default: begin
        end
      endcase
      index += length;
    end
  endfunction

  // Small-triangle figure: over each batch of small triangles that the
  // source sent without gaps, the cycles from the first descriptor taken
  // after the batch's level records to the last, over their number less one.
  // It is taken at the input, because a cluster header can wait for the
  // banks to swap, so header spacing varies while every beat is taken.
  function automatic real small_cycles(bit level_small [$], bit saturated [$], real period_ns);
    real worst;
    real value;
    int cycles;
    worst = -1.0;
    foreach (level_small[batch]) begin
      if (!level_small[batch] || !saturated[batch] || span_descriptors[batch] < 2) begin
        continue;
      end
      cycles = $rtoi((taken_times[span_last[batch]] - taken_times[span_first[batch]]) / period_ns + 0.5);
      value = real'(cycles) / real'(span_descriptors[batch] - 1);
      report($sformatf("small batch %0d: %0d descriptors, %0.3f cycles per triangle at the input",
                       batch, span_descriptors[batch], value));
      if (value > worst) begin
        worst = value;
      end
    end
    return worst;
  endfunction

  // Start the loaded case at the next clock edge. The first beat of a
  // restart ignores its gap, so that it is presented in the first cycle.
  function automatic void start(bit immediate);
    restart_pending = 1'b1;
    gap_loaded_for = immediate ? 0 : -1;
    gap_left = 0;
  endfunction

  function automatic void set_gaps(bit from_file, int percent, int length);
    file_gaps = from_file;
    gap_percent = percent;
    gap_length = length;
  endfunction

  function automatic bit done();
    return running && !restart_pending && accepted_count == beat_count;
  endfunction

  function automatic int gap_before(int index);
    int gap;
    gap = file_gaps ? int'(beats[index][267:260]) : 0;
    if (gap_percent > 0 && random_below(random_state, 100) < gap_percent) begin
      gap += 1 + random_below(random_state, gap_length);
    end
    return gap;
  endfunction

  // Drive beats, noting when each descriptor has been taken
  always @(posedge clk) begin
    bit replace;
    replace = 1'b0;
    if (tvalid && tready) begin
      taken_times[next_beat] = $realtime;
      if (descriptor_end[next_beat]) begin
        descriptor_times.push_back($realtime);
      end
      accepted_count++;
      total_accepted++;
      next_beat++;
    end

    if (restart_pending) begin
      restart_pending = 1'b0;
      running = 1'b1;
      next_beat = 0;
      accepted_count = 0;
      replace = 1'b1;
    end

    if (!tvalid || tready || replace) begin
      if (running && next_beat < beat_count) begin
        if (gap_loaded_for != next_beat) begin
          gap_loaded_for = next_beat;
          gap_left = gap_before(next_beat);
        end
        if (gap_left > 0) begin
          gap_left--;
          tvalid <= 1'b0;
        end else begin
          tdata <= beats[next_beat][255:0];
          tlast <= beats[next_beat][256];
          tuser <= beats[next_beat][258:257];
          tvalid <= 1'b1;
        end
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
