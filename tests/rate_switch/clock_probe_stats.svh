// Clock probe records

localparam int STEADY_A = 0;
localparam int STEADY_B = 1;
localparam int SWITCH_B = 2;
localparam int SWITCH_A = 3;
localparam int WINDOWS = 4;
localparam int CORE = 0;
localparam int HALF = 1;
localparam int SWITCHED = 2;
localparam real NONE = 1.0e9;

int      probe_total = 0;
string   probe_pin [$];
string   probe_cell [$];
string   probe_role [$];
string   probe_channel [$];
string   probe_gate [$];
int      probe_domain [];
bit      probe_invert [];
int      probe_depth [];
bit      probe_glitch [];
bit      probe_band [];
string   probe_verdict [];

bit      recording = 1'b0;
int      window = STEADY_A;
realtime source_rise = 0.0;
realtime source_fall = 0.0;
real     source_period = 941.0;

realtime last_rise [];
realtime last_fall [];
bit      rise_seen [];
bit      fall_seen [];
int      unknowns [];
real     high_min [];
real     high_max [];
real     low_min [];
real     low_max [];
int      high_count [];
int      low_count [];
int      gap_count [];
int      probe_number [string];
real     rise_sum [];
real     rise_min [];
real     rise_max [];
int      rise_count [];
real     fall_sum [];
real     fall_min [];
real     fall_max [];
int      fall_count [];

// Read the probe list and size the records
function automatic int read_probes(string path);
  int file;
  string line;
  string pin_name, cell_name, role, channel, domain, gate;
  int index, invert, depth, glitch, band;
  int fields;
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("SDF ABORT: no probe list %s", path);
    return 0;
  end
  while ($fgets(line, file) > 0) begin
    if (line.len() < 6 || line.substr(0, 5) != "probe ")
      continue;
    fields = $sscanf(line, "probe %d %s %s %s %s %s %d %d %d %d %s", index, pin_name, cell_name, role, channel, domain,
                     invert, depth, glitch, band, gate);
    if (fields != 11 || index != probe_total) begin
      $display("SDF ABORT: probe list line not read: %s", line);
      $fclose(file);
      return 0;
    end
    probe_number[pin_name] = probe_total;
    probe_pin.push_back(pin_name);
    probe_cell.push_back(cell_name);
    probe_role.push_back(role);
    probe_channel.push_back(channel);
    probe_gate.push_back(gate);
    probe_total++;
  end
  $fclose(file);

  probe_domain = new[probe_total];
  probe_invert = new[probe_total];
  probe_depth = new[probe_total];
  probe_glitch = new[probe_total];
  probe_band = new[probe_total];
  probe_verdict = new[probe_total];
  file = $fopen(path, "r");
  while ($fgets(line, file) > 0) begin
    if (line.len() < 6 || line.substr(0, 5) != "probe ")
      continue;
    void'($sscanf(line, "probe %d %s %s %s %s %s %d %d %d %d %s", index, pin_name, cell_name, role, channel, domain,
                  invert, depth, glitch, band, gate));
    probe_domain[index] = (domain == "half") ? HALF : (domain == "switched") ? SWITCHED : CORE;
    probe_invert[index] = invert[0];
    probe_depth[index] = depth;
    probe_glitch[index] = glitch[0];
    probe_band[index] = band[0];
    probe_verdict[index] = "-";
  end
  $fclose(file);

  last_rise = new[probe_total];
  last_fall = new[probe_total];
  rise_seen = new[probe_total];
  fall_seen = new[probe_total];
  unknowns = new[probe_total];
  high_min = new[probe_total * WINDOWS];
  high_max = new[probe_total * WINDOWS];
  low_min = new[probe_total * WINDOWS];
  low_max = new[probe_total * WINDOWS];
  high_count = new[probe_total * WINDOWS];
  low_count = new[probe_total * WINDOWS];
  gap_count = new[probe_total * WINDOWS];
  rise_sum = new[probe_total * 2];
  rise_min = new[probe_total * 2];
  rise_max = new[probe_total * 2];
  rise_count = new[probe_total * 2];
  fall_sum = new[probe_total * 2];
  fall_min = new[probe_total * 2];
  fall_max = new[probe_total * 2];
  fall_count = new[probe_total * 2];
  foreach (high_min[slot]) begin
    high_min[slot] = NONE;
    low_min[slot] = NONE;
    high_max[slot] = 0.0;
    low_max[slot] = 0.0;
  end
  foreach (rise_min[slot]) begin
    rise_min[slot] = NONE;
    fall_min[slot] = NONE;
    rise_max[slot] = -NONE;
    fall_max[slot] = -NONE;
  end
  return probe_total;
endfunction

// Count a phase longer than one and a half of its nominal length as a gap, a pulse that a gate held back,
// and keep it out of the phase figures.
function automatic void add_phase(int index, bit high, real width);
  int slot = index * WINDOWS + window;
  bit half_rate = probe_domain[index] == HALF || (probe_domain[index] == SWITCHED && window == STEADY_B);
  if (width > (half_rate ? 1.5 : 0.75) * source_period) begin
    gap_count[slot]++;
    return;
  end
  if (high) begin
    if (width < high_min[slot]) high_min[slot] = width;
    if (width > high_max[slot]) high_max[slot] = width;
    high_count[slot]++;
  end else begin
    if (width < low_min[slot]) low_min[slot] = width;
    if (width > low_max[slot]) low_max[slot] = width;
    low_count[slot]++;
  end
endfunction

// Time an edge from the source edge that caused it. clk_half, and the channel clocks in mode B, change only
// on rising source edges, and an inverted pin follows the opposite edge.
function automatic void add_arrival(int index, bit rising, realtime now);
  bit from_rise;
  real delay;
  int slot;
  if (window != STEADY_A && window != STEADY_B)
    return;
  if (probe_domain[index] == HALF || (probe_domain[index] == SWITCHED && window == STEADY_B))
    from_rise = 1'b1;
  else
    from_rise = rising ^ probe_invert[index];
  delay = now - (from_rise ? source_rise : source_fall);
  slot = index * 2 + window;
  if (rising) begin
    rise_sum[slot] += delay;
    if (delay < rise_min[slot]) rise_min[slot] = delay;
    if (delay > rise_max[slot]) rise_max[slot] = delay;
    rise_count[slot]++;
  end else begin
    fall_sum[slot] += delay;
    if (delay < fall_min[slot]) fall_min[slot] = delay;
    if (delay > fall_max[slot]) fall_max[slot] = delay;
    fall_count[slot]++;
  end
endfunction

function automatic void probe_edge(int index, logic level);
  realtime now;
  if (!recording)
    return;
  now = $realtime;
  if (level !== 1'b0 && level !== 1'b1) begin
    unknowns[index]++;
    rise_seen[index] = 1'b0;
    fall_seen[index] = 1'b0;
    return;
  end
  if (level) begin
    if (fall_seen[index])
      add_phase(index, 1'b0, now - last_fall[index]);
    add_arrival(index, 1'b1, now);
    last_rise[index] = now;
    rise_seen[index] = 1'b1;
  end else begin
    if (rise_seen[index])
      add_phase(index, 1'b1, now - last_rise[index]);
    add_arrival(index, 1'b0, now);
    last_fall[index] = now;
    fall_seen[index] = 1'b1;
  end
endfunction

function automatic string figure(real value);
  return (value >= NONE || value <= -NONE) ? "-" : $sformatf("%.1f", value);
endfunction

function automatic string mean(real sum, int count);
  return (count == 0) ? "-" : $sformatf("%.2f", sum / count);
endfunction

function automatic string spread(real low, real high, int count);
  return (count == 0) ? "-" : $sformatf("%.1f", high - low);
endfunction

function automatic real shortest(int index, int first, int last);
  real result = NONE;
  for (int slot = index * WINDOWS + first; slot <= index * WINDOWS + last; slot++) begin
    if (high_min[slot] < result) result = high_min[slot];
    if (low_min[slot] < result) result = low_min[slot];
  end
  return result;
endfunction

function automatic int phases(int index, int first, int last);
  int result = 0;
  for (int slot = index * WINDOWS + first; slot <= index * WINDOWS + last; slot++)
    result += high_count[slot] + low_count[slot];
  return result;
endfunction

// Write one row a probe
function automatic int write_table(string path, string generator);
  int file;
  int a, b;
  file = $fopen(path, "w");
  if (file == 0) begin
    $display("SDF ABORT: cannot write %s", path);
    return 0;
  end
  $fdisplay(file, "# Generated by %s", generator);
  $fdisplay(file, {"index,pin,cell,role,channel,domain,depth,gate,unknowns,cycles_a,cycles_b,cycles_switch,gaps_a,",
                   "rise_a_mean,rise_a_spread,fall_a_mean,fall_a_spread,rise_b_mean,rise_b_spread,fall_b_mean,fall_b_spread,",
                   "high_a_min,high_a_max,low_a_min,low_a_max,high_b_min,low_b_min,",
                   "high_to_b_min,low_to_b_min,high_to_a_min,low_to_a_min,verdict"});
  for (int index = 0; index < probe_total; index++) begin
    a = index * WINDOWS;
    b = index * 2;
    $fdisplay(file, "%0d,%s,%s,%s,%s,%s,%0d,%s,%0d,%0d,%0d,%0d,%0d,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s",
              index, probe_pin[index], probe_cell[index], probe_role[index], probe_channel[index],
              (probe_domain[index] == HALF) ? "half" : (probe_domain[index] == SWITCHED) ? "switched" : "core",
              probe_depth[index], probe_gate[index], unknowns[index],
              high_count[a + STEADY_A], high_count[a + STEADY_B], high_count[a + SWITCH_B] + high_count[a + SWITCH_A],
              gap_count[a + STEADY_A],
              mean(rise_sum[b], rise_count[b]), spread(rise_min[b], rise_max[b], rise_count[b]),
              mean(fall_sum[b], fall_count[b]), spread(fall_min[b], fall_max[b], fall_count[b]),
              mean(rise_sum[b + 1], rise_count[b + 1]), spread(rise_min[b + 1], rise_max[b + 1], rise_count[b + 1]),
              mean(fall_sum[b + 1], fall_count[b + 1]), spread(fall_min[b + 1], fall_max[b + 1], fall_count[b + 1]),
              figure(high_min[a]), (high_max[a] > 0.0) ? figure(high_max[a]) : "-",
              figure(low_min[a]), (low_max[a] > 0.0) ? figure(low_max[a]) : "-",
              figure(high_min[a + STEADY_B]), figure(low_min[a + STEADY_B]),
              figure(high_min[a + SWITCH_B]), figure(low_min[a + SWITCH_B]),
              figure(high_min[a + SWITCH_A]), figure(low_min[a + SWITCH_A]), probe_verdict[index]);
  end
  $fclose(file);
  return 1;
endfunction
