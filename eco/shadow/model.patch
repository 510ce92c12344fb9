--- a/model/hic_model.py
+++ b/model/hic_model.py
@@ -45,6 +45,7 @@
 
 ADAPT = 1 << 0
 CAL_TERM = 1 << 1
+SHADOW = 1 << 2
 CAL_START = 1 << 8
 TRAIN_START = 1 << 9
 
@@ -156,6 +157,7 @@
         # registers
         self.adapt = 0
         self.cal_term = 0
+        self.shadow = 0
         self.mu_cancel = 14
         self.mu_eq = 14
         self.delay = D_MIN
@@ -270,6 +272,8 @@
             self.pending_step = self.lms_step(n, residual)
         self.forget(n)
         self.rx_count += 1
+        if self.shadow:
+            return pack(r)
         return pack(residual)
 
     def forget(self, n):
@@ -453,7 +457,7 @@
         if address == ID:
             return ID_VALUE
         if address == CTRL:
-            return self.adapt | (self.cal_term << 1)
+            return self.adapt | (self.cal_term << 1) | (self.shadow << 2)
         if address == STATUS:
             value = self.status
             if self.calibration is not None:
@@ -509,6 +513,7 @@
         elif address == CTRL:
             self.adapt = data & 1
             self.cal_term = (data >> 1) & 1
+            self.shadow = (data >> 2) & 1
             if data & CAL_START and not self.busy():
                 self.calibration = Calibration(self.rx_count, self.cal_rounds or 1, self.cal_step)
             if data & TRAIN_START and not self.busy():
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,9 +5,9 @@
 ``python3 model/gen_cases.py`` after any change of the model or the stimulus,
 and never edit a case by hand.
 
-Each run directory holds obs.hex, rx.hex, expect.hex and commands.hex. A file
-is one 32-bit hex word a line, and its first line is the number of words that
-follow.
+Each run directory holds obs.hex, rx.hex, expect.hex and commands.hex, and a
+run that writes SHADOW in traffic also holds shadow.hex. A file is one 32-bit
+hex word a line, and its first line is the number of words that follow.
 """
 
 import argparse
@@ -40,12 +40,14 @@
 END = 0x0E
 SIZE_ERROR = 0x0F
 SWITCH_RESET_AHB = 0x10
+SHADOW_EXPECT = 0x11
+BACKPRESSURE = 0x12
 
 MAX_SAMPLES = 16000
 
 
 class Run:
-    def __init__(self, name, taps, obs, rx):
+    def __init__(self, name, taps, obs, rx, shadow=False):
         self.name = name
         self.model = hic.HicModel(taps)
         self.taps = taps
@@ -55,9 +57,15 @@
         self.rx_position = 0
         self.commands = []
         self.expect = []
+        self.shadow_expect = None
         self.settled = True
         self.uncertain = set()
 
+        # expect.hex then holds every output with SHADOW at 0, and shadow.hex with SHADOW at 1
+        if shadow:
+            self.shadow_expect = []
+            self.command(SHADOW_EXPECT)
+
     def command(self, opcode, argument=0, *words):
         self.commands.append((opcode << 24) | argument)
         self.commands.extend(word & hic.MASK32 for word in words)
@@ -111,10 +119,23 @@
         self.obs_position += obs_count
         lead = len(self.model.obs) - self.model.rx_count
         assert max(lead, lead + obs_count - rx_count) < 256, "observation lead near LEAD_MAX"
-        self.expect.extend(self.model.stream(rx, obs))
+        if self.shadow_expect is None:
+            self.expect.extend(self.model.stream(rx, obs))
+        else:
+            self.both_streams(rx, obs)
         self.command(STREAM, 1 if background else 0, rx_count, obs_count)
         self.settled = background
 
+    # the bench takes each output from one file or the other by when SHADOW was written
+    def both_streams(self, rx, obs):
+        other = copy.deepcopy(self.model)
+        other.shadow = 1 - self.model.shadow
+        outputs = {self.model.shadow: self.model.stream(rx, obs), other.shadow: other.stream(rx, obs)}
+        self.expect.extend(outputs[0])
+        self.shadow_expect.extend(outputs[1])
+        for name in ("cancel", "eq", "delay", "fraction", "gain", "status", "capture"):
+            assert getattr(other, name) == getattr(self.model, name), f"SHADOW changed {name}"
+
     def wait_stream(self):
         self.command(WAIT_STREAM)
         self.settled = False
@@ -150,6 +171,10 @@
     def wait(self, cycles):
         self.command(WAIT, 0, cycles)
 
+    def backpressure(self, percent):
+        assert 0 <= percent <= 90
+        self.command(BACKPRESSURE, 0, percent)
+
     def figures(self):
         self.command(FIGURES)
 
@@ -177,10 +202,10 @@
         self.write(hic.NCO2_FREQ, signals.NCO2_FREQ)
         self.write(hic.NCO3_FREQ, signals.NCO3_FREQ)
 
-    def save(self):
+    def save(self, cases):
         assert not self.uncertain
         assert self.rx_position <= MAX_SAMPLES
-        directory = CASES / self.name
+        directory = cases / self.name
         directory.mkdir(parents=True, exist_ok=True)
         files = {
             "obs.hex": self.obs[:self.obs_position],
@@ -188,6 +213,8 @@
             "expect.hex": self.expect,
             "commands.hex": self.commands,
         }
+        if self.shadow_expect is not None:
+            files["shadow.hex"] = self.shadow_expect
         for name, words in files.items():
             text = f"{len(words):08x}\n" + "".join(f"{word:08x}\n" for word in words)
             (directory / name).write_text(text)
@@ -445,6 +472,13 @@
 def registers(taps):
     scenario = signals.Scenario(17, 3072)
     run = Run("registers", taps, scenario.obs, scenario.rx)
+    register_map(run)
+    run.end()
+    return run
+
+
+def register_map(run):
+    taps = run.taps
     words = np.random.default_rng(170).integers(0, 1 << 32, 256, dtype=np.uint64)
     words = [int(word) for word in words]
 
@@ -594,8 +628,6 @@
     run.write(hic.STATUS, hic.UNDERRUN)
     run.read(hic.STATUS)
     run.read_cancel()
-    run.end()
-    return run
 
 
 def reset_state(run):
@@ -778,6 +810,90 @@
     return run
 
 
+def shadow_in_traffic(run, control, lead_cycles):
+    run.stream(150, 150, background=True)
+    run.wait(lead_cycles)
+    run.write(hic.CTRL, control)
+    run.read(hic.CTRL)
+    run.wait_stream()
+
+
+def shadow(taps):
+    first = signals.Scenario(17, 3072)
+    second = signals.Scenario(24, 8192, square=0.5, cube=1.0)
+    run = Run("shadow", taps, first.obs, first.rx, shadow=True)
+
+    # the register map with SHADOW, which reads back
+    register_map(run)
+
+    # SHADOW through a core reset, which clears it
+    run.write(hic.CTRL, hic.ADAPT | hic.SHADOW)
+    run.read(hic.CTRL)
+    run.stream(20, 20)
+    run.reset_core(2)
+    reset_state(run)
+    origin = run.obs_position
+    run.append(second.rx, second.obs)
+    run.tracking(40, 20)
+    run.stream(800, 800)
+
+    # set and cleared in traffic with the output held at random, some samples in flight at each write
+    run.backpressure(30)
+    shadow_in_traffic(run, hic.ADAPT | hic.SHADOW, 200)
+    run.stream(100, 100)
+    shadow_in_traffic(run, hic.ADAPT, 330)
+    shadow_in_traffic(run, hic.ADAPT | hic.SHADOW, 270)
+    run.read_cancel()
+
+    # training while SHADOW is 1, with ADAPT at 0 so that no canceller step meets its end
+    length = 128
+    run.write(hic.CTRL, hic.SHADOW)
+    run.write(hic.TRAIN_LEN, length)
+    start = run.obs_position - origin
+    for i in range(length):
+        run.write(hic.CAPTURE1 + 4 * i, second.reference[start + i])
+    run.write(hic.CTRL, hic.SHADOW | hic.TRAIN_START)
+    run.read(hic.STATUS)
+    run.stream(length + 8, length + 8)
+    run.read(hic.STATUS)
+    run.read(hic.CTRL)
+    run.read_eq()
+    run.write(hic.STATUS, hic.TRAIN_DONE)
+
+    # calibration while SHADOW is 1, from a delay and gain error
+    run.write(hic.DELAY, 38 | (16 << 16))
+    run.write(hic.GAIN_I, 0x999A)
+    run.write(hic.GAIN_Q, 0x1800)
+    run.write(hic.CAL_CFG, 2 | (32 << 8))
+    run.write(hic.CTRL, hic.ADAPT | hic.SHADOW | hic.CAL_START)
+    run.read(hic.STATUS)
+    run.stream(2060, 2060)
+    run.read(hic.STATUS)
+    run.read(hic.DELAY)
+    run.read(hic.GAIN_I)
+    run.read(hic.GAIN_Q)
+    for i in (0, 1, 510, 511):
+        run.read(hic.CAPTURE0 + 4 * i)
+        run.read(hic.CAPTURE1 + 4 * i)
+    run.read_cancel()
+    assert run.model.read(hic.DELAY) != (hic.OKAY, 38 | (16 << 16))
+    assert run.model.read(hic.GAIN_I) != (hic.OKAY, 0x999A)
+
+    # mode B, SHADOW still 1 across the switch
+    run.switch(1)
+    run.stream(100, 100)
+    shadow_in_traffic(run, hic.ADAPT, 350)
+    shadow_in_traffic(run, hic.ADAPT | hic.SHADOW, 410)
+    shadow_in_traffic(run, hic.ADAPT, 290)
+    run.read_cancel()
+    run.end()
+
+    # a sample that mixed the halves of the two outputs must differ from both
+    changed = [(a ^ b) & 0xFFFF and (a ^ b) >> 16 for a, b in zip(run.expect, run.shadow_expect)]
+    assert sum(map(bool, changed[-4000:])) > 3900, "cleaned and RX samples too often share a half"
+    return run
+
+
 RUNS = {
     "workload": workload,
     "mode_b": mode_b,
@@ -790,19 +906,21 @@
     "underrun": underrun,
     "fullscale": fullscale,
     "late_obs": late_obs,
+    "shadow": shadow,
 }
 
 
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--taps", type=int, default=hic.CANCEL_TAPS)
+    parser.add_argument("--cases", type=pathlib.Path, default=CASES)
     parser.add_argument("runs", nargs="*", default=list(RUNS))
     arguments = parser.parse_args()
 
     for name in arguments.runs:
         start = time.perf_counter()
         run = RUNS[name](arguments.taps)
-        run.save()
+        run.save(arguments.cases)
         seconds = time.perf_counter() - start
         saturated = ", ".join(sorted(run.model.saturations)) or "none"
         print(f"{name}: {run.rx_position} rx, {run.obs_position} obs, {len(run.commands)} command words, "
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 """Hand-computed checks of the model. Run as python3 model/test_model.py."""
 
 import hic_model as hic
+import signals
 import tables
 
 
@@ -85,6 +86,79 @@
     assert model.lms_step(0, (100, 0)) == (0, (0, -400))
 
 
+def shadow_session(shadow):
+    scenario = signals.Scenario(31, 3000, square=0.5, cube=1.0)
+    obs = scenario.obs
+    rx = scenario.rx
+    mode = hic.SHADOW if shadow else 0
+    model = hic.HicModel(6)
+    model.write(hic.DELAY, 38 | (16 << 16))
+    model.write(hic.GAIN_I, 0x999A)
+    model.write(hic.GAIN_Q, 0x1800)
+    model.write(hic.STEP, 5 | (7 << 8))
+    model.write(hic.NCO2_FREQ, signals.NCO2_FREQ)
+    model.write(hic.NCO3_FREQ, signals.NCO3_FREQ)
+    model.write(hic.CTRL, hic.ADAPT | mode)
+    outputs = model.stream(rx[:400], obs[:400])
+
+    # training with ADAPT at 0, so that no canceller step meets its end
+    model.write(hic.CTRL, mode)
+    model.write(hic.TRAIN_LEN, 64)
+    for i in range(64):
+        model.write(hic.CAPTURE1 + 4 * i, scenario.reference[400 + i])
+    model.write(hic.CTRL, mode | hic.TRAIN_START)
+    outputs += model.stream(rx[400:480], obs[400:480])
+
+    model.write(hic.CAL_CFG, 2 | (32 << 8))
+    model.write(hic.CTRL, hic.ADAPT | mode | hic.CAL_START)
+    outputs += model.stream(rx[480:2600], obs[480:2600])
+    return model, outputs, rx[:2600]
+
+
+def test_shadow_adaptation():
+    # SHADOW changes the output alone, so a run gives the same taps, delay and gain with it set
+    clean, clean_outputs, rx = shadow_session(False)
+    shadow, shadow_outputs, _ = shadow_session(True)
+    addresses = [hic.STATUS, hic.DELAY, hic.GAIN_I, hic.GAIN_Q]
+    addresses += [hic.CANCEL_COEF + 4 * i for i in range(4 * clean.taps)]
+    addresses += [hic.EQ_COEF + 4 * i for i in range(16)]
+    assert [clean.read(a) for a in addresses] == [shadow.read(a) for a in addresses]
+    assert clean.capture == shadow.capture
+    assert clean.read(hic.CTRL) == (hic.OKAY, hic.ADAPT)
+    assert shadow.read(hic.CTRL) == (hic.OKAY, hic.ADAPT | hic.SHADOW)
+
+    # training, calibration and the canceller all moved
+    assert clean.read(hic.STATUS) == (hic.OKAY, hic.CAL_DONE | hic.TRAIN_DONE)
+    assert clean.read(hic.DELAY) != (hic.OKAY, 38 | (16 << 16))
+    assert clean.read(hic.GAIN_I) != (hic.OKAY, 0x999A)
+    assert clean.eq[1] != hic.ZERO
+    assert all(w != hic.ZERO for w in clean.cancel)
+
+    assert shadow_outputs == rx
+    assert sum(a != b for a, b in zip(clean_outputs[400:], rx[400:])) > 2000
+
+
+def test_shadow_output():
+    model = hic.HicModel(6)
+    model.write(hic.CANCEL_COEF, hic.UNIT)
+    rx = [hic.pack((1000 + n, -n)) for n in range(60)]
+    obs = [hic.pack((20000, 10000))] * 60
+    cleaned = model.stream(rx[:30], obs[:30])
+    assert cleaned[20:] != rx[20:30]
+
+    model.write(hic.CTRL, hic.SHADOW)
+    assert model.read(hic.CTRL) == (hic.OKAY, hic.SHADOW)
+    assert model.stream(rx[30:50], obs[30:50]) == rx[30:50]
+    model.write(hic.CTRL, 0)
+    assert model.stream(rx[50:], obs[50:]) != rx[50:]
+
+    # bits above CTRL's fields read 0, and a core reset clears SHADOW
+    model.write(hic.CTRL, 0xFFFFFCFF)
+    assert model.read(hic.CTRL) == (hic.OKAY, hic.ADAPT | hic.CAL_TERM | hic.SHADOW)
+    model.reset_core()
+    assert model.read(hic.CTRL) == (hic.OKAY, 0)
+
+
 def main():
     tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
     for test in tests:
