--- a/model/ncf_model.py
+++ b/model/ncf_model.py
@@ -203,6 +203,8 @@
         self.staged = [0] * taps
         self.status = 0
         self.disturb = []
+        self.errors = []
+        self.clears = []
         self.commits = []
         self.outcomes = []
 
@@ -223,6 +225,7 @@
         # read-only and unmapped addresses
         if self.not_writable(address):
             self.status |= STATUS_PACKET_ERROR
+            self.errors.append(cycle)
             self.outcomes.append((cycle, address, value, "dropped, packet_error"))
             return
 
@@ -243,6 +246,8 @@
         # status flags, write one to clear
         if address == ADDR_STATUS:
             self.status &= ~value & 0xF
+            if value & STATUS_PACKET_ERROR:
+                self.clears.append(cycle)
             self.outcomes.append((cycle, address, value, "applied"))
             return
 
@@ -258,8 +263,23 @@
         self.disturb.append(cycle)
         self.outcomes.append((cycle, address, value, "applied"))
 
+    def add_flag(self, first, last):
+        # Testbench traffic that the writes do not hold: an error found in
+        # cycle first - 1 and a clear applied in cycle last
+        self.errors.append(first - 1)
+        self.clears.append(last)
+
+    def packet_error(self):
+        # STATUS[3] in each cycle, an error found in a cycle winning over a
+        # clear applied in it
+        flag = np.zeros(self.cycles + 1, dtype=bool)
+        errors = set(self.errors)
+        for cycle in sorted(errors | set(self.clears)):
+            flag[cycle + 1:] = cycle in errors
+        return flag
 
-def build_timeline(writes, cycles, taps):
+
+def build_timeline(writes, cycles, taps, flags=()):
     timeline = Timeline(cycles, taps)
     previous = -1
     for cycle, address, value in sorted(writes, key=lambda write: write[0]):
@@ -271,6 +291,10 @@
             raise ValueError("address 0x%x exceeds the 8-bit address field" % address)
         timeline.apply(cycle, address, value)
         previous = cycle
+    for first, last in flags:
+        if not 0 <= first <= last < cycles:
+            raise ValueError("flag %d %d lies outside the run of %d cycles" % (first, last, cycles))
+        timeline.add_flag(first, last)
     return timeline
 
 
@@ -426,7 +450,7 @@
     return acc
 
 
-def run(s1, s2, writes=(), taps=8, rule="subspace"):
+def run(s1, s2, writes=(), taps=8, rule="subspace", flags=()):
     s1 = np.asarray(s1, dtype=np.int64).reshape(-1, LANES)
     s2 = np.asarray(s2, dtype=np.int64).reshape(-1, LANES)
     cycles = s1.shape[0]
@@ -437,7 +461,7 @@
     if s1.min() < -8 or s1.max() > 7 or s2.min() < -8 or s2.max() > 7:
         raise ValueError("input samples exceed 4 bits")
 
-    timeline = build_timeline(writes, cycles, taps)
+    timeline = build_timeline(writes, cycles, taps, flags)
     result = Result()
     result.outcomes = timeline.outcomes
     result.dither = gated_dither(timeline)
@@ -481,6 +505,7 @@
     applied = 0
     skipped = 0
     disturb = np.array(timeline.disturb, dtype=np.int64)
+    packet_error = timeline.packet_error()
 
     def filter_segment(first, last, weights):
         if last <= first:
@@ -518,11 +543,16 @@
         captured = [weights for change, weights in history if change <= last_input][-1]
 
         # update decision
-        window = (disturb >= first + CAPTURE_DELAY - SKIP_GUARD) & (disturb <= cycle)
+        # The flag counts up to the cycle before the update cycle only,
+        # since the metal fix reaches the window registers and not the
+        # decision itself.
+        opened = first + CAPTURE_DELAY - SKIP_GUARD
+        window = (disturb >= opened) & (disturb <= cycle)
+        flagged = packet_error[max(opened, 0):cycle].any()
         frozen = timeline.ctrl[cycle] & FREEZE
         power = block_power(s2_block, taps)
         held = rule in ("subspace", "filtered") and not HOLD_LOW <= power < HOLD_HIGH
-        if frozen or window.any() or held:
+        if frozen or window.any() or flagged or held:
             skipped += 1
             decided = False
         else:
@@ -570,7 +600,8 @@
     registers[ADDR_S1_DELAY] = timeline.delay[last]
     for i in range(4):
         registers[ADDR_S1_COEF + i] = timeline.coef[last, i] & 0xFF
-    registers[ADDR_STATUS] = timeline.status
+    registers[ADDR_STATUS] = (timeline.status & ~STATUS_PACKET_ERROR) | \
+        (STATUS_PACKET_ERROR if packet_error[last] else 0)
     registers[ADDR_UPDATES] = ((skipped & 0x7FFF) << 16) | (applied & 0xFFFF)
     registers[ADDR_PARAMS] = taps
     for k in range(taps):
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -34,6 +34,8 @@
         self.stimulus = None
         self.holds = []
         self.writes = []
+        self.flags = []
+        self.overlay = None
 
 
 def hex_field(token, where):
@@ -80,6 +82,8 @@
                                    ("s1", "s2")))
         elif directive == "write" and len(fields) == 3:
             scenario.writes.append((int(fields[0]), hex_field(fields[1], where), hex_field(fields[2], where)))
+        elif directive == "flag" and len(fields) == 2:
+            scenario.flags.append((int(fields[0]), int(fields[1])))
         else:
             raise ValueError("%s: cannot parse '%s'" % (where, line.strip()))
     if scenario.cycles is None or scenario.cycles < 1:
@@ -91,9 +95,29 @@
             raise ValueError("%s: hold %d %d lies outside the run of %d cycles" % (path, first, last, scenario.cycles))
         if not -8 <= min(values) <= max(values) <= 7:
             raise ValueError("%s: hold values %s exceed 4 bits" % (path, " ".join(str(value) for value in values)))
+    for first, last in scenario.flags:
+        if not 0 <= first <= last < scenario.cycles:
+            raise ValueError("%s: flag %d %d lies outside the run of %d cycles" % (path, first, last, scenario.cycles))
     return scenario
 
 
+# Packet errors and clears of bench traffic that the scenario's writes do
+# not hold. The testbench never reads an overlay, so only flag lines go here.
+def add_overlay(scenario, path):
+    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
+        tokens = line.split("#", 1)[0].split()
+        if not tokens:
+            continue
+        if tokens[0] != "flag" or len(tokens) != 3:
+            raise ValueError("%s:%d: an overlay holds only flag lines, not '%s'" % (path, number, line.strip()))
+        first, last = int(tokens[1]), int(tokens[2])
+        if not 0 <= first <= last < scenario.cycles:
+            raise ValueError("%s:%d: flag %d %d lies outside the run of %d cycles" % (path, number, first, last,
+                                                                                     scenario.cycles))
+        scenario.flags.append((first, last))
+    scenario.overlay = Path(path)
+
+
 # ----------------------------------------------------------------------------
 # Stimulus
 # ----------------------------------------------------------------------------
@@ -158,9 +182,11 @@
 
 def generate(scenario, folder):
     s1, s2 = stimulus(scenario)
-    result = ncf_model.run(s1, s2, scenario.writes, scenario.taps)
+    result = ncf_model.run(s1, s2, scenario.writes, scenario.taps, flags=scenario.flags)
     source = Path(os.path.relpath(os.path.abspath(scenario.path), REPOSITORY))
     header = "// generated by model/gen_vectors.py from %s" % source
+    if scenario.overlay:
+        header += " with %s" % Path(os.path.relpath(os.path.abspath(scenario.overlay), REPOSITORY))
     base = Path(folder) / scenario.name
 
     words_s1 = pack(s1)
@@ -185,6 +211,7 @@
 parser.add_argument("--cases", default=str(CASES), help="folder of the scenario files")
 parser.add_argument("--vectors", default=None, help="output folder, the cases folder's vectors/ by default")
 parser.add_argument("--check", action="store_true", help="regenerate in a temporary folder and compare")
+parser.add_argument("--overlay", default=None, help="folder of flag lines added to the scenarios of the same name")
 arguments = parser.parse_args()
 
 cases = Path(arguments.cases)
@@ -202,6 +229,8 @@
         started = time.time()
         try:
             scenario = parse(path)
+            if arguments.overlay and (Path(arguments.overlay) / path.name).exists():
+                add_overlay(scenario, Path(arguments.overlay) / path.name)
             result = generate(scenario, folder)
         except (OSError, ValueError) as error:
             print("FAIL: %s" % error)
@@ -212,6 +241,8 @@
         summary = "%-16s %6d cycles %3d taps %3d decisions (%d applied) %2d writes dropped %5.1f s" % (
             scenario.name, scenario.cycles, scenario.taps, len(result.decisions), applied, dropped,
             time.time() - started)
+        if scenario.overlay:
+            summary += ", %d flag spans of %s" % (len(scenario.flags), scenario.overlay)
         if not arguments.check:
             print("wrote    %s" % summary)
             continue
