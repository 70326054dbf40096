diff --git a/model/gen_cases.py b/model/gen_cases.py
index b0a2208..8c5178b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1188,6 +1188,107 @@ delay_loop:
     return Case("resets", source)
 
 
+# RETIRED COUNT
+
+def counters():
+    lines = []
+    for counter in ("minstret", "instret"):
+        for gap in (0, 1, 2, 3, 8):
+            lines += [f"    # {counter.upper()} READS {gap} APART"] + ["    nop"] * (gap % 4)
+            lines += [f"    csrr a0, {counter}"] + [f"    addi s{2 + index}, zero, {index}" for index in range(gap)]
+            lines += [f"    csrr a1, {counter}", "    sub a2, a1, a0", dump("a2").rstrip()]
+    source = prologue() + "\n".join(lines) + """
+    # A LOOP BETWEEN READS
+    csrr a0, minstret
+    li t0, 50
+count_loop:
+    addi s2, s2, 1
+    addi t0, t0, -1
+    bnez t0, count_loop
+    csrr a1, minstret
+    sub a2, a1, a0
+""" + dump("a2") + """
+    # WRITES FOLLOWED BY READS
+    li t1, 0x12345678
+    csrw minstret, t1
+    csrr a0, minstret
+    li t1, 0x0BADF00D
+    csrw minstret, t1
+    addi s2, zero, 1
+    csrr a1, instret
+""" + dump("a0", "a1") + """
+    # UPPER HALVES READ AT A CARRY
+    li t0, 7
+    csrw minstreth, t0
+    li t1, -2
+    csrw minstret, t1
+    addi s2, zero, 1
+    addi s3, zero, 2
+    csrr a0, minstreth
+    csrr a1, minstret
+    li t1, -3
+    csrw minstret, t1
+    addi s2, zero, 1
+    addi s3, zero, 2
+    addi s4, zero, 3
+    csrr a2, instreth
+    csrr a3, instret
+""" + dump("a0", "a1", "a2", "a3") + """
+    # UPPER HALF WRITTEN RIGHT AFTER A CARRY
+    li t0, 0x55
+    li t1, -2
+    csrw minstret, t1
+    addi s2, zero, 1
+    addi s3, zero, 2
+    csrw minstreth, t0
+    csrr a0, minstreth
+    csrr a1, instreth
+    csrw minstret, zero
+    csrr a2, minstret
+""" + dump("a0", "a1", "a2") + """
+    j finish
+""" + EPILOGUE
+    return Case("counters", source)
+
+
+# WAIT FOR INTERRUPT
+
+WAKE_HANDLER = """
+.bundle
+wake_handler:
+    csrr t3, mcause
+    csrr t4, mepc
+""" + dump("t3", "t4") + """
+    sw zero, IRQ(tp)
+wake_low:
+    csrr t5, mip
+    bnez t5, wake_low
+    mret
+"""
+
+
+def wakeups():
+    """Each round asks the bench for irq[line], which it raises some cycles later, and waits for it in wfi."""
+    rounds = [(slot, line, True) for slot, line in zip(range(4), (4, 4, 0, 15))] * 4
+    rounds[5] = (1, 4, False)
+    rounds[10] = (2, 9, False)
+    lines = []
+    for number, (slot, line, enabled) in enumerate(rounds):
+        lines += [f"    # ROUND {number}, SLOT {slot}, IRQ {line}, MIE {int(enabled)}",
+                  f"    li t0, {1 << (16 + line):#x}", "    csrw mie, t0",
+                  "    csrsi mstatus, 8" if enabled else "    csrci mstatus, 8",
+                  f"    li t1, {1 << line:#x}", "    .bundle"] + ["    nop"] * ((slot + 3) % 4)
+        lines += ["    sw t1, IRQ(tp)", "    wfi", "    lui a0, 0", f"    addi a0, a0, {100 + number}",
+                  dump("a0").rstrip()]
+        if not enabled:
+            lines += ["    sw zero, IRQ(tp)", f"low_{number}:", "    csrr t5, mip", f"    bnez t5, low_{number}"]
+    source = prologue(handler="wake_handler") + "\n".join(lines) + """
+    csrw mie, zero
+    j finish
+""" + WAKE_HANDLER + EPILOGUE
+    return Case("wakeups", source)
+
+
 # GENERATION
 
 def image_text(words, base):
@@ -1228,7 +1329,8 @@ def build(case):
 def main():
     outputs = {}
     summary = []
-    for builder in (workload, latency, stores, traps, hazards, limits, crypto, dma, resets):
+    for builder in (workload, latency, stores, traps, hazards, limits, crypto, dma, resets, counters,
+                    wakeups):
         case = builder()
         files, machine, estimate = build(case)
         outputs.update(files)
diff --git a/model/melrose_model.py b/model/melrose_model.py
index b5b4247..88d01e6 100644
--- a/model/melrose_model.py
+++ b/model/melrose_model.py
@@ -283,6 +283,9 @@ class Machine:
         self.irq = 0
         self.in_handler = False
         self.retired = 0
+        self.instret = 0
+        self.instret_written = False
+        self.instret_known = True
         self.writes = []
         self.alarms = []
         self.marks = []
@@ -406,10 +409,14 @@ class Machine:
             return self.irq << 16, False
         if number == MALARM:
             return 0, False
-        if number in (MCYCLE, MINSTRET):
+        if number == MCYCLE:
             return self.retired & MASK, True
-        if number in (MCYCLEH, MINSTRETH):
+        if number == MCYCLEH:
             return self.retired >> 32, True
+        if number == MINSTRET:
+            return self.instret & MASK, not self.instret_known
+        if number == MINSTRETH:
+            return self.instret >> 32, not self.instret_known
         if number in COUNTER_COPIES:
             return self.csr_read(COUNTER_COPIES[number])
         if number in ID_REGISTERS:
@@ -431,6 +438,12 @@ class Machine:
             self.mcause = value
         elif number == MTVAL:
             self.mtval = value
+        elif number == MINSTRET:
+            self.instret = (self.instret & ~MASK) | value
+            self.instret_written = True
+        elif number == MINSTRETH:
+            self.instret = (value << 32) | (self.instret & MASK)
+            self.instret_written = True
         elif number == MALARM:
             if value:
                 self.alarms.append(ALARM_SOFTWARE)
@@ -442,6 +455,9 @@ class Machine:
             self.alarms.append(ALARM_NESTED)
         if cause in CAUSE_ALARMS:
             self.alarms.append(CAUSE_ALARMS[cause])
+        # Younger slots of a data access fault's bundle may retire in the core, so minstret is no longer exact.
+        if CAUSE_LOAD_MISALIGNED <= cause <= CAUSE_STORE_FAULT:
+            self.instret_known = False
         self.statistics["traps"] += 1
         self.mepc = epc & ~3 & MASK
         self.mcause = cause
@@ -483,7 +499,8 @@ class Machine:
         word = self.code[pc]
         instruction = decode(word, self.crypto)
 
-        if self.new_bundle or instruction.name in BARRIERS:
+        # A wfi is no interrupt point. The interrupt that ends its wait is taken on the next instruction.
+        if instruction.name != "wfi" and (self.new_bundle or instruction.name in BARRIERS):
             line = self.pending_interrupt()
             if line is not None:
                 self.take_trap(CAUSE_INTERRUPT | (16 + line), 0, pc)
@@ -497,6 +514,9 @@ class Machine:
             return
         self.write(destination, value, taint)
         self.retired += 1
+        if not self.instret_written:
+            self.instret = (self.instret + 1) & ((1 << 64) - 1)
+        self.instret_written = False
         self.statistics["instructions"] += 1
         if self.trace:
             shown = f"x{destination}={self.registers[destination]:08x}" if destination else ""
@@ -504,7 +524,7 @@ class Machine:
         if next_pc != pc + 4:
             self.new_bundle = True
             self.statistics["taken"] += 1
-        elif next_pc % 16 == 0:
+        elif next_pc % 16 == 0 or instruction.name == "wfi":
             self.new_bundle = True
         self.pc = next_pc & MASK
 
diff --git a/model/selftest.py b/model/selftest.py
index 7cac2df..87f90ee 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -144,6 +144,53 @@ class TrapRules(unittest.TestCase):
         machine = self.run_body("li a0, 1\n beq a0, zero, 2\n sw zero, 0(tp)")
         self.assertEqual(machine.statistics["traps"], 0)
 
+    def test_wfi_ended_by_enabled_interrupt_completes(self):
+        body = "li t1, 1 << 20\n csrw mie, t1\n csrsi mstatus, 8\n li t1, 1 << 4\n sw t1, 4(tp)\n wait: wfi\n nop"
+        machine = self.run_body(body)
+        self.assertEqual(machine.registers[15], model.CAUSE_INTERRUPT | 20)
+        self.assertEqual(machine.registers[17], asm.assemble(self.HANDLER + body).symbols["wait"] + 4)
+
+    def test_wfi_with_mie_clear_takes_no_trap(self):
+        machine = self.run_body("li t1, 1 << 20\n csrw mie, t1\n li t1, 1 << 4\n sw t1, 4(tp)\n wfi\n"
+                                "li a0, 9\n sw zero, 0(tp)")
+        self.assertEqual((machine.registers[10], machine.statistics["traps"]), (9, 0))
+
+
+class Counters(unittest.TestCase):
+    def run_program(self, body):
+        machine = model.Machine(asm.assemble("li tp, 0x30000000\n" + body + "\n sw zero, 0(tp)").image("code"))
+        machine.run()
+        return machine
+
+    def test_read_counts_every_older_instruction(self):
+        machine = self.run_program("csrr a0, minstret\n" + "addi s2, zero, 1\n" * 8 + "csrr a1, instret\n"
+                                   "sub a2, a1, a0\n sw a2, 4(tp)")
+        self.assertEqual(machine.registers[12], 9)
+        self.assertEqual(machine.writes[0][2], 9)
+
+    def test_write_replaces_the_increment(self):
+        machine = self.run_program("li t1, 0x12345678\n addi s2, zero, 1\n csrw minstret, t1\n csrr a0, minstret\n"
+                                   "li t1, 7\n csrw minstreth, t1\n csrr a1, minstreth")
+        self.assertEqual(machine.registers[10:12], [0x1234_5678, 7])
+
+    def test_high_half_takes_the_carry_of_older_instructions(self):
+        machine = self.run_program("li t1, -2\n csrw minstret, t1\n csrw minstreth, zero\n nop\n nop\n"
+                                   "csrr a0, minstreth")
+        self.assertEqual(machine.registers[10], 1)
+
+    def test_data_fault_leaves_count_unknown(self):
+        machine = model.Machine(asm.assemble("""
+            li tp, 0x30000000
+            la t0, handler
+            csrw mtvec, t0
+            lw t1, 0x100(zero)
+        handler:
+            csrr a0, minstret
+            sw a0, 4(tp)
+        """).image("code"))
+        with self.assertRaises(model.ModelError):
+            machine.run()
+
 
 class Crypto(unittest.TestCase):
     def test_sbox_entries(self):
