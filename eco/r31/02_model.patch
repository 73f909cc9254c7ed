--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -652,9 +652,36 @@
     return scenario
 
 
+def reset_seen():
+    scenario = Scenario("reset_seen")
+
+    # ranks in progress at a core reset of 8 cycles
+    before = scenario.phase()
+    for n in range(4):
+        base = (0xB0000 + 0x100 * n) << 12
+        scenario.describe(before, n, unit(base, n + 1, base + 0x80000, 0xB100 + n))
+        scenario.add(before, 0xB0 + n, n, 24)
+
+    # After the reset, on descriptors written before it and a new mapping.
+    # Rank 0xB1 was in progress at the reset.
+    after = scenario.phase(gen=1)
+    base = 0xB8000 << 12
+    scenario.describe(after, 4, unit(base, 2, base + 0x10000, 0xB200))
+    scenario.add(after, 0xB4, 4, 12)
+    scenario.add(after, 0xB1, 1, 8)
+
+    # after the resets shorter than a mgmt_clk period
+    later = scenario.phase(gen=2)
+    base = 0xB9000 << 12
+    scenario.describe(later, 5, Descriptor(base + 0x40, base + 0x10000, 0x140, 4, 0xB300))
+    scenario.add(later, 0xB5, 5, 6)
+    scenario.add(later, 0xB6, 3, 4)
+    return scenario
+
+
 SCENARIOS = [workload, interleaved, strided, xlate, faults, core_reset, mgmt_reset,
              regs, contract, lambda: random_mix(1), lambda: random_mix(2), test_mode,
-             xlt_fault_drop, capture, capture_core_reset, capture_mgmt_reset, flag_fault]
+             xlt_fault_drop, capture, capture_core_reset, capture_mgmt_reset, flag_fault, reset_seen]
 
 
 def main():
--- a/model/scad_wbe_model.py
+++ b/model/scad_wbe_model.py
@@ -297,6 +297,97 @@
             | int(capture.valid) << 31)
 
 
+# MANAGEMENT STATUS
+
+ID_VALUE = 0x5742_4503
+MGMT_STATUS = 0x24
+ACCESS_ERROR = 1 << 0
+CORE_IN_RESET = 1 << 1
+CORE_RESET_SEEN = 1 << 2
+SHORTEST_CORE_RESET = 8    # core_clk cycles
+
+
+def is_core_register(address):
+    index = (address & 0xFFFF) >> 2
+    return 0x02 <= index <= 0x08 or 0x0A <= index <= 0x0C
+
+
+class ManagementStatus:
+    """MGMT_STATUS between register accesses.
+
+    Reads give the set of values that the interface allows. The caller waits
+    out the interface's bounds between calls: a core reset has started once
+    CORE_RESET_SEEN must read 1, and has ended once CORE_IN_RESET must read 0.
+    """
+
+    def __init__(self):
+        self.power_on()
+
+    def power_on(self):
+        self.mgmt_reset()
+        self.core_in_reset = False
+
+    def mgmt_reset(self):
+        self.access_error = False
+        self.reset_seen = {True}
+
+    def core_reset_start(self):
+        self.core_in_reset = True
+        self.reset_seen = {True}
+
+    def core_reset_end(self):
+        self.core_in_reset = False
+
+    def core_pulse(self, cycles):
+        """A core reset started and ended between two accesses."""
+        if cycles >= SHORTEST_CORE_RESET:
+            self.reset_seen = {True}
+        else:
+            self.reset_seen |= {True}
+
+    def values(self):
+        base = (ACCESS_ERROR if self.access_error else 0) | (CORE_IN_RESET if self.core_in_reset else 0)
+        return {base | (CORE_RESET_SEEN if seen else 0) for seen in self.reset_seen}
+
+    def read(self, address):
+        """Values that a read may return."""
+        if address == MGMT_STATUS:
+            return self.values()
+        if address == 0x00:
+            return {ID_VALUE}
+        if is_core_register(address) and self.core_in_reset:
+            self.access_error = True
+            return {0}
+        return None
+
+    def write(self, address, data):
+        if address == MGMT_STATUS:
+            if data & ACCESS_ERROR:
+                self.access_error = False
+            if data & CORE_RESET_SEEN and not self.core_in_reset:
+                self.reset_seen = {False}
+        elif is_core_register(address) and self.core_in_reset:
+            self.access_error = True
+
+    def read_meeting_core_reset(self):
+        """A read of MGMT_STATUS taken around the start of a core reset.
+
+        The read may be taken before the reset, in the cycle in which
+        CORE_IN_RESET first reads 1 and CORE_RESET_SEEN is not yet set, or
+        later.
+        """
+        before = self.values()
+        self.core_in_reset = True
+        entered = self.values()
+        self.core_reset_start()
+        return before | entered | self.values()
+
+    def write_meeting_core_reset(self, data):
+        """A write to MGMT_STATUS taken around the start of a core reset."""
+        self.write(MGMT_STATUS, data)
+        self.core_reset_start()
+
+
 def memory_image(operation, outcome):
     """IOVA to byte for every strobed lane of the predicted data writes."""
     image = {}
--- a/model/test_scad_wbe_model.py
+++ b/model/test_scad_wbe_model.py
@@ -1,8 +1,8 @@
 import unittest
 
-from scad_wbe_model import (DECERR, SLVERR, Capture, Descriptor, Event, Operation, cache_set,
-                            chunk_byte, error_register, fault_registers, host_page,
-                            memory_image, predict)
+from scad_wbe_model import (DECERR, ID_VALUE, MGMT_STATUS, SLVERR, Capture, Descriptor, Event,
+                            ManagementStatus, Operation, cache_set, chunk_byte, error_register,
+                            fault_registers, host_page, memory_image, predict)
 
 
 def descriptors():
@@ -155,6 +155,67 @@
         capture.step([Event(0x36, True, 0x55, DECERR)])
         self.assertEqual(error_register(capture), 0x8001_0336)
 
+    def test_core_reset_seen(self):
+        status = ManagementStatus()
+        self.assertEqual(status.read(0x00), {ID_VALUE})
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+        status.write(MGMT_STATUS, 0x0)
+        status.write(MGMT_STATUS, 0x1)
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+        status.write(MGMT_STATUS, 0x4)
+        self.assertEqual(status.read(MGMT_STATUS), {0x0})
+
+        # the shortest reset, then shorter ones outside the interface
+        status.core_pulse(8)
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+        status.write(MGMT_STATUS, 0x4)
+        status.core_pulse(3)
+        self.assertEqual(status.read(MGMT_STATUS), {0x0, 0x4})
+        self.assertIsNone(status.read(0x10))
+        status.core_pulse(8)
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+
+        # a clear during a core reset, and the access error beside it
+        status.write(MGMT_STATUS, 0x4)
+        status.core_reset_start()
+        status.write(MGMT_STATUS, 0x4)
+        self.assertEqual(status.read(MGMT_STATUS), {0x6})
+        self.assertEqual(status.read(0x10), {0})
+        self.assertEqual(status.read(MGMT_STATUS), {0x7})
+        status.write(MGMT_STATUS, 0x5)
+        self.assertEqual(status.read(MGMT_STATUS), {0x6})
+        status.write(0x08, 0x0)
+        status.core_reset_end()
+        status.write(MGMT_STATUS, 0x0)
+        self.assertEqual(status.read(MGMT_STATUS), {0x5})
+        status.write(MGMT_STATUS, 0x4)
+        self.assertEqual(status.read(MGMT_STATUS), {0x1})
+
+        # both resets, in either order of release
+        status.write(MGMT_STATUS, 0x1)
+        status.core_reset_start()
+        status.mgmt_reset()
+        self.assertEqual(status.read(MGMT_STATUS), {0x6})
+        status.core_reset_end()
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+        status.write(MGMT_STATUS, 0x4)
+        status.core_reset_start()
+        status.read(0x10)
+        status.core_reset_end()
+        status.mgmt_reset()
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+
+        # a read that meets the start of a core reset loses no set
+        status.write(MGMT_STATUS, 0x4)
+        self.assertEqual(status.read_meeting_core_reset(), {0x0, 0x2, 0x6})
+        self.assertEqual(status.read(MGMT_STATUS), {0x6})
+        status.core_reset_end()
+        self.assertEqual(status.read_meeting_core_reset(), {0x4, 0x6})
+        status.core_reset_end()
+        status.write_meeting_core_reset(0x4)
+        status.core_reset_end()
+        self.assertEqual(status.read(MGMT_STATUS), {0x4})
+
     def test_aligned_buffers_spread(self):
         pages = [0x200000 + 0x200 * n for n in range(8)]
         self.assertEqual(len({cache_set(page) for page in pages}), 8)
--- a/tests/cases/reset_seen.hex
+++ b/tests/cases/reset_seen.hex
@@ -0,0 +1,531 @@
+// Generated by model/gen_vectors.py from the reference model; do not edit.
+5000008000000000000000000000006000000000000000000000000000000000
+10000000000000000000000000000000b10020001000058040000000b0000000
+10000000000000000000000000000001b101400020000580c0000000b0100000
+10000000000000000000000000000002b10260004000058140000000b0200000
+10000000000000000000000000000003b103800080000581c0000000b0300000
+20000000b0000018000400000000000000000000000c00b00000000000610019
+30000833af7d00000000002c0000000003f0000000000000ffffffffffffffff
+30000073af7d00000000002c0000000103f0000000000000ffffffffffffffff
+300000b3af7d00000000002c0000000203f0000000000000ffffffffffffffff
+300000f3af7d00000000002c0000000303f0000000000000ffffffffffffffff
+30000833af7d00001000002c0000000403f0000000000000ffffffffffffffff
+30000073af7d00001000002c0000000503f0000000000000ffffffffffffffff
+300000b3af7d00001000002c0000000603f0000000000000ffffffffffffffff
+300000f3af7d00001000002c0000000703f0000000000000ffffffffffffffff
+30000833af7d00002000002c0000000803f0000000000000ffffffffffffffff
+30000073af7d00002000002c0000000903f0000000000000ffffffffffffffff
+300000b3af7d00002000002c0000000a03f0000000000000ffffffffffffffff
+300000f3af7d00002000002c0000000b03f0000000000000ffffffffffffffff
+30000833af7d00003000002c0000000c03f0000000000000ffffffffffffffff
+30000073af7d00003000002c0000000d03f0000000000000ffffffffffffffff
+300000b3af7d00003000002c0000000e03f0000000000000ffffffffffffffff
+300000f3af7d00003000002c0000000f03f0000000000000ffffffffffffffff
+30000833af7d00004000002c0000001003f0000000000000ffffffffffffffff
+30000073af7d00004000002c0000001103f0000000000000ffffffffffffffff
+300000b3af7d00004000002c0000001203f0000000000000ffffffffffffffff
+300000f3af7d00004000002c0000001303f0000000000000ffffffffffffffff
+30000833af7d00005000002c0000001403f0000000000000ffffffffffffffff
+30000073af7d00005000002c0000001503f0000000000000ffffffffffffffff
+300000b3af7d00005000002c0000001603f0000000000000ffffffffffffffff
+300000f3af7d00005000002c0000001703f0000000000000ffffffffffffffff
+30000833af7d00006000002c0000001803f0000000000000ffffffffffffffff
+30000073af7d00006000002c0000001903f0000000000000ffffffffffffffff
+300000b3af7d00006000002c0000001a03f0000000000000ffffffffffffffff
+300000f3af7d00006000002c0000001b03f0000000000000ffffffffffffffff
+30000833af7d00007000002c0000001c03f0000000000000ffffffffffffffff
+30000073af7d00007000002c0000001d03f0000000000000ffffffffffffffff
+300000b3af7d00007000002c0000001e03f0000000000000ffffffffffffffff
+300000f3af7d00007000002c0000001f03f0000000000000ffffffffffffffff
+30000833af7d00008000002c0000002003f0000000000000ffffffffffffffff
+30000073af7d00008000002c0000002103f0000000000000ffffffffffffffff
+300000b3af7d00008000002c0000002203f0000000000000ffffffffffffffff
+300000f3af7d00008000002c0000002303f0000000000000ffffffffffffffff
+30000833af7d00009000002c0000002403f0000000000000ffffffffffffffff
+30000073af7d00009000002c0000002503f0000000000000ffffffffffffffff
+300000b3af7d00009000002c0000002603f0000000000000ffffffffffffffff
+300000f3af7d00009000002c0000002703f0000000000000ffffffffffffffff
+30000833af7d0000a000002c0000002803f0000000000000ffffffffffffffff
+30000073af7d0000a000002c0000002903f0000000000000ffffffffffffffff
+300000b3af7d0000a000002c0000002a03f0000000000000ffffffffffffffff
+300000f3af7d0000a000002c0000002b03f0000000000000ffffffffffffffff
+30000833af7d0000b000002c0000002c03f0000000000000ffffffffffffffff
+30000073af7d0000b000002c0000002d03f0000000000000ffffffffffffffff
+300000b3af7d0000b000002c0000002e03f0000000000000ffffffffffffffff
+300000f3af7d0000b000002c0000002f03f0000000000000ffffffffffffffff
+30000833af7d0000c000002c0000003003f0000000000000ffffffffffffffff
+30000073af7d0000c000002c0000003103f0000000000000ffffffffffffffff
+300000b3af7d0000c000002c0000003203f0000000000000ffffffffffffffff
+300000f3af7d0000c000002c0000003303f0000000000000ffffffffffffffff
+30000833af7d0000d000002c0000003403f0000000000000ffffffffffffffff
+30000073af7d0000d000002c0000003503f0000000000000ffffffffffffffff
+300000b3af7d0000d000002c0000003603f0000000000000ffffffffffffffff
+300000f3af7d0000d000002c0000003703f0000000000000ffffffffffffffff
+30000833af7d0000e000002c0000003803f0000000000000ffffffffffffffff
+30000073af7d0000e000002c0000003903f0000000000000ffffffffffffffff
+300000b3af7d0000e000002c0000003a03f0000000000000ffffffffffffffff
+300000f3af7d0000e000002c0000003b03f0000000000000ffffffffffffffff
+30000833af7d0000f000002c0000003c03f0000000000000ffffffffffffffff
+30000073af7d0000f000002c0000003d03f0000000000000ffffffffffffffff
+300000b3af7d0000f000002c0000003e03f0000000000000ffffffffffffffff
+300000f3af7d0000f000002c0000003f03f0000000000000ffffffffffffffff
+3000083d92f49b970000002c0004004003f0000000000000ffffffffffffffff
+3000007d92f49b970000002c0004004103f0000000000000ffffffffffffffff
+300000bd92f49b970000002c0004004203f0000000000000ffffffffffffffff
+300000fd92f49b970000002c0004004303f0000000000000ffffffffffffffff
+3000083d92f49b971000002c0004004403f0000000000000ffffffffffffffff
+3000007d92f49b971000002c0004004503f0000000000000ffffffffffffffff
+300000bd92f49b971000002c0004004603f0000000000000ffffffffffffffff
+300000fd92f49b971000002c0004004703f0000000000000ffffffffffffffff
+3000083d92f49b972000002c0004004803f0000000000000ffffffffffffffff
+3000007d92f49b972000002c0004004903f0000000000000ffffffffffffffff
+300000bd92f49b972000002c0004004a03f0000000000000ffffffffffffffff
+300000fd92f49b972000002c0004004b03f0000000000000ffffffffffffffff
+3000083d92f49b973000002c0004004c03f0000000000000ffffffffffffffff
+3000007d92f49b973000002c0004004d03f0000000000000ffffffffffffffff
+300000bd92f49b973000002c0004004e03f0000000000000ffffffffffffffff
+300000fd92f49b973000002c0004004f03f0000000000000ffffffffffffffff
+3000083d92f49b974000002c0004005003f0000000000000ffffffffffffffff
+3000007d92f49b974000002c0004005103f0000000000000ffffffffffffffff
+300000bd92f49b974000002c0004005203f0000000000000ffffffffffffffff
+300000fd92f49b974000002c0004005303f0000000000000ffffffffffffffff
+3000083d92f49b975000002c0004005403f0000000000000ffffffffffffffff
+3000007d92f49b975000002c0004005503f0000000000000ffffffffffffffff
+300000bd92f49b975000002c0004005603f0000000000000ffffffffffffffff
+300000fd92f49b975000002c0004005703f0000000000000ffffffffffffffff
+3000083d92f49b976000002c0004005803f0000000000000ffffffffffffffff
+3000007d92f49b976000002c0004005903f0000000000000ffffffffffffffff
+300000bd92f49b976000002c0004005a03f0000000000000ffffffffffffffff
+300000fd92f49b976000002c0004005b03f0000000000000ffffffffffffffff
+3000083d92f49b977000002c0004005c03f0000000000000ffffffffffffffff
+3000007d92f49b977000002c0004005d03f0000000000000ffffffffffffffff
+300000bd92f49b977000002c0004005e03f0000000000000ffffffffffffffff
+300000fd92f49b977000002c0004005f03f0000000000000ffffffffffffffff
+30000c056b4acb800000002c0200000003fb10000000000000000000000000ff
+20000001b1020018000400000000000000000000000c01b10000000000610019
+30001837271897000000002c0400000003f0000000000000ffffffffffffffff
+30001077271897000000002c0400000103f0000000000000ffffffffffffffff
+300010b7271897000000002c0400000203f0000000000000ffffffffffffffff
+300010f7271897000000002c0400000303f0000000000000ffffffffffffffff
+30001837271897001000002c0400000403f0000000000000ffffffffffffffff
+30001077271897001000002c0400000503f0000000000000ffffffffffffffff
+300010b7271897001000002c0400000603f0000000000000ffffffffffffffff
+300010f7271897001000002c0400000703f0000000000000ffffffffffffffff
+30001837271897002000002c0400000803f0000000000000ffffffffffffffff
+30001077271897002000002c0400000903f0000000000000ffffffffffffffff
+300010b7271897002000002c0400000a03f0000000000000ffffffffffffffff
+300010f7271897002000002c0400000b03f0000000000000ffffffffffffffff
+30001837271897003000002c0400000c03f0000000000000ffffffffffffffff
+30001077271897003000002c0400000d03f0000000000000ffffffffffffffff
+300010b7271897003000002c0400000e03f0000000000000ffffffffffffffff
+300010f7271897003000002c0400000f03f0000000000000ffffffffffffffff
+30001837271897004000002c0400001003f0000000000000ffffffffffffffff
+30001077271897004000002c0400001103f0000000000000ffffffffffffffff
+300010b7271897004000002c0400001203f0000000000000ffffffffffffffff
+300010f7271897004000002c0400001303f0000000000000ffffffffffffffff
+30001837271897005000002c0400001403f0000000000000ffffffffffffffff
+30001077271897005000002c0400001503f0000000000000ffffffffffffffff
+300010b7271897005000002c0400001603f0000000000000ffffffffffffffff
+300010f7271897005000002c0400001703f0000000000000ffffffffffffffff
+30001837271897006000002c0400001803f0000000000000ffffffffffffffff
+30001077271897006000002c0400001903f0000000000000ffffffffffffffff
+300010b7271897006000002c0400001a03f0000000000000ffffffffffffffff
+300010f7271897006000002c0400001b03f0000000000000ffffffffffffffff
+30001837271897007000002c0400001c03f0000000000000ffffffffffffffff
+30001077271897007000002c0400001d03f0000000000000ffffffffffffffff
+300010b7271897007000002c0400001e03f0000000000000ffffffffffffffff
+300010f7271897007000002c0400001f03f0000000000000ffffffffffffffff
+30001837271897008000002c0400002003f0000000000000ffffffffffffffff
+30001077271897008000002c0400002103f0000000000000ffffffffffffffff
+300010b7271897008000002c0400002203f0000000000000ffffffffffffffff
+300010f7271897008000002c0400002303f0000000000000ffffffffffffffff
+30001837271897009000002c0400002403f0000000000000ffffffffffffffff
+30001077271897009000002c0400002503f0000000000000ffffffffffffffff
+300010b7271897009000002c0400002603f0000000000000ffffffffffffffff
+300010f7271897009000002c0400002703f0000000000000ffffffffffffffff
+3000183727189700a000002c0400002803f0000000000000ffffffffffffffff
+3000107727189700a000002c0400002903f0000000000000ffffffffffffffff
+300010b727189700a000002c0400002a03f0000000000000ffffffffffffffff
+300010f727189700a000002c0400002b03f0000000000000ffffffffffffffff
+3000183727189700b000002c0400002c03f0000000000000ffffffffffffffff
+3000107727189700b000002c0400002d03f0000000000000ffffffffffffffff
+300010b727189700b000002c0400002e03f0000000000000ffffffffffffffff
+300010f727189700b000002c0400002f03f0000000000000ffffffffffffffff
+3000183727189700c000002c0400003003f0000000000000ffffffffffffffff
+3000107727189700c000002c0400003103f0000000000000ffffffffffffffff
+300010b727189700c000002c0400003203f0000000000000ffffffffffffffff
+300010f727189700c000002c0400003303f0000000000000ffffffffffffffff
+3000183727189700d000002c0400003403f0000000000000ffffffffffffffff
+3000107727189700d000002c0400003503f0000000000000ffffffffffffffff
+300010b727189700d000002c0400003603f0000000000000ffffffffffffffff
+300010f727189700d000002c0400003703f0000000000000ffffffffffffffff
+3000183727189700e000002c0400003803f0000000000000ffffffffffffffff
+3000107727189700e000002c0400003903f0000000000000ffffffffffffffff
+300010b727189700e000002c0400003a03f0000000000000ffffffffffffffff
+300010f727189700e000002c0400003b03f0000000000000ffffffffffffffff
+3000183727189700f000002c0400003c03f0000000000000ffffffffffffffff
+3000107727189700f000002c0400003d03f0000000000000ffffffffffffffff
+300010b727189700f000002c0400003e03f0000000000000ffffffffffffffff
+300010f727189700f000002c0400003f03f0000000000000ffffffffffffffff
+300018310a9032970000002c0404004003f0000000000000ffffffffffffffff
+300010710a9032970000002c0404004103f0000000000000ffffffffffffffff
+300010b10a9032970000002c0404004203f0000000000000ffffffffffffffff
+300010f10a9032970000002c0404004303f0000000000000ffffffffffffffff
+300018310a9032971000002c0404004403f0000000000000ffffffffffffffff
+300010710a9032971000002c0404004503f0000000000000ffffffffffffffff
+300010b10a9032971000002c0404004603f0000000000000ffffffffffffffff
+300010f10a9032971000002c0404004703f0000000000000ffffffffffffffff
+300018310a9032972000002c0404004803f0000000000000ffffffffffffffff
+300010710a9032972000002c0404004903f0000000000000ffffffffffffffff
+300010b10a9032972000002c0404004a03f0000000000000ffffffffffffffff
+300010f10a9032972000002c0404004b03f0000000000000ffffffffffffffff
+300018310a9032973000002c0404004c03f0000000000000ffffffffffffffff
+300010710a9032973000002c0404004d03f0000000000000ffffffffffffffff
+300010b10a9032973000002c0404004e03f0000000000000ffffffffffffffff
+300010f10a9032973000002c0404004f03f0000000000000ffffffffffffffff
+300018310a9032974000002c0404005003f0000000000000ffffffffffffffff
+300010710a9032974000002c0404005103f0000000000000ffffffffffffffff
+300010b10a9032974000002c0404005203f0000000000000ffffffffffffffff
+300010f10a9032974000002c0404005303f0000000000000ffffffffffffffff
+300018310a9032975000002c0404005403f0000000000000ffffffffffffffff
+300010710a9032975000002c0404005503f0000000000000ffffffffffffffff
+300010b10a9032975000002c0404005603f0000000000000ffffffffffffffff
+300010f10a9032975000002c0404005703f0000000000000ffffffffffffffff
+300018310a9032976000002c0404005803f0000000000000ffffffffffffffff
+300010710a9032976000002c0404005903f0000000000000ffffffffffffffff
+300010b10a9032976000002c0404005a03f0000000000000ffffffffffffffff
+300010f10a9032976000002c0404005b03f0000000000000ffffffffffffffff
+300018310a9032977000002c0404005c03f0000000000000ffffffffffffffff
+300010710a9032977000002c0404005d03f0000000000000ffffffffffffffff
+300010b10a9032977000002c0404005e03f0000000000000ffffffffffffffff
+300010f10a9032977000002c0404005f03f0000000000000ffffffffffffffff
+30001c08e2e662800000002c0600000003fb10100000000000000000000000ff
+20000002b2040018000400000000000000000000000c02b20000000000610019
+3000283a9eb42e000000002c0800000003f0000000000000ffffffffffffffff
+3000207a9eb42e000000002c0800000103f0000000000000ffffffffffffffff
+300020ba9eb42e000000002c0800000203f0000000000000ffffffffffffffff
+300020fa9eb42e000000002c0800000303f0000000000000ffffffffffffffff
+3000283a9eb42e001000002c0800000403f0000000000000ffffffffffffffff
+3000207a9eb42e001000002c0800000503f0000000000000ffffffffffffffff
+300020ba9eb42e001000002c0800000603f0000000000000ffffffffffffffff
+300020fa9eb42e001000002c0800000703f0000000000000ffffffffffffffff
+3000283a9eb42e002000002c0800000803f0000000000000ffffffffffffffff
+3000207a9eb42e002000002c0800000903f0000000000000ffffffffffffffff
+300020ba9eb42e002000002c0800000a03f0000000000000ffffffffffffffff
+300020fa9eb42e002000002c0800000b03f0000000000000ffffffffffffffff
+3000283a9eb42e003000002c0800000c03f0000000000000ffffffffffffffff
+3000207a9eb42e003000002c0800000d03f0000000000000ffffffffffffffff
+300020ba9eb42e003000002c0800000e03f0000000000000ffffffffffffffff
+300020fa9eb42e003000002c0800000f03f0000000000000ffffffffffffffff
+3000283a9eb42e004000002c0800001003f0000000000000ffffffffffffffff
+3000207a9eb42e004000002c0800001103f0000000000000ffffffffffffffff
+300020ba9eb42e004000002c0800001203f0000000000000ffffffffffffffff
+300020fa9eb42e004000002c0800001303f0000000000000ffffffffffffffff
+3000283a9eb42e005000002c0800001403f0000000000000ffffffffffffffff
+3000207a9eb42e005000002c0800001503f0000000000000ffffffffffffffff
+300020ba9eb42e005000002c0800001603f0000000000000ffffffffffffffff
+300020fa9eb42e005000002c0800001703f0000000000000ffffffffffffffff
+3000283a9eb42e006000002c0800001803f0000000000000ffffffffffffffff
+3000207a9eb42e006000002c0800001903f0000000000000ffffffffffffffff
+300020ba9eb42e006000002c0800001a03f0000000000000ffffffffffffffff
+300020fa9eb42e006000002c0800001b03f0000000000000ffffffffffffffff
+3000283a9eb42e007000002c0800001c03f0000000000000ffffffffffffffff
+3000207a9eb42e007000002c0800001d03f0000000000000ffffffffffffffff
+300020ba9eb42e007000002c0800001e03f0000000000000ffffffffffffffff
+300020fa9eb42e007000002c0800001f03f0000000000000ffffffffffffffff
+3000283a9eb42e008000002c0800002003f0000000000000ffffffffffffffff
+3000207a9eb42e008000002c0800002103f0000000000000ffffffffffffffff
+300020ba9eb42e008000002c0800002203f0000000000000ffffffffffffffff
+300020fa9eb42e008000002c0800002303f0000000000000ffffffffffffffff
+3000283a9eb42e009000002c0800002403f0000000000000ffffffffffffffff
+3000207a9eb42e009000002c0800002503f0000000000000ffffffffffffffff
+300020ba9eb42e009000002c0800002603f0000000000000ffffffffffffffff
+300020fa9eb42e009000002c0800002703f0000000000000ffffffffffffffff
+3000283a9eb42e00a000002c0800002803f0000000000000ffffffffffffffff
+3000207a9eb42e00a000002c0800002903f0000000000000ffffffffffffffff
+300020ba9eb42e00a000002c0800002a03f0000000000000ffffffffffffffff
+300020fa9eb42e00a000002c0800002b03f0000000000000ffffffffffffffff
+3000283a9eb42e00b000002c0800002c03f0000000000000ffffffffffffffff
+3000207a9eb42e00b000002c0800002d03f0000000000000ffffffffffffffff
+300020ba9eb42e00b000002c0800002e03f0000000000000ffffffffffffffff
+300020fa9eb42e00b000002c0800002f03f0000000000000ffffffffffffffff
+3000283a9eb42e00c000002c0800003003f0000000000000ffffffffffffffff
+3000207a9eb42e00c000002c0800003103f0000000000000ffffffffffffffff
+300020ba9eb42e00c000002c0800003203f0000000000000ffffffffffffffff
+300020fa9eb42e00c000002c0800003303f0000000000000ffffffffffffffff
+3000283a9eb42e00d000002c0800003403f0000000000000ffffffffffffffff
+3000207a9eb42e00d000002c0800003503f0000000000000ffffffffffffffff
+300020ba9eb42e00d000002c0800003603f0000000000000ffffffffffffffff
+300020fa9eb42e00d000002c0800003703f0000000000000ffffffffffffffff
+3000283a9eb42e00e000002c0800003803f0000000000000ffffffffffffffff
+3000207a9eb42e00e000002c0800003903f0000000000000ffffffffffffffff
+300020ba9eb42e00e000002c0800003a03f0000000000000ffffffffffffffff
+300020fa9eb42e00e000002c0800003b03f0000000000000ffffffffffffffff
+3000283a9eb42e00f000002c0800003c03f0000000000000ffffffffffffffff
+3000207a9eb42e00f000002c0800003d03f0000000000000ffffffffffffffff
+300020ba9eb42e00f000002c0800003e03f0000000000000ffffffffffffffff
+300020fa9eb42e00f000002c0800003f03f0000000000000ffffffffffffffff
+30002834822bc9970000002c0804004003f0000000000000ffffffffffffffff
+30002074822bc9970000002c0804004103f0000000000000ffffffffffffffff
+300020b4822bc9970000002c0804004203f0000000000000ffffffffffffffff
+300020f4822bc9970000002c0804004303f0000000000000ffffffffffffffff
+30002834822bc9971000002c0804004403f0000000000000ffffffffffffffff
+30002074822bc9971000002c0804004503f0000000000000ffffffffffffffff
+300020b4822bc9971000002c0804004603f0000000000000ffffffffffffffff
+300020f4822bc9971000002c0804004703f0000000000000ffffffffffffffff
+30002834822bc9972000002c0804004803f0000000000000ffffffffffffffff
+30002074822bc9972000002c0804004903f0000000000000ffffffffffffffff
+300020b4822bc9972000002c0804004a03f0000000000000ffffffffffffffff
+300020f4822bc9972000002c0804004b03f0000000000000ffffffffffffffff
+30002834822bc9973000002c0804004c03f0000000000000ffffffffffffffff
+30002074822bc9973000002c0804004d03f0000000000000ffffffffffffffff
+300020b4822bc9973000002c0804004e03f0000000000000ffffffffffffffff
+300020f4822bc9973000002c0804004f03f0000000000000ffffffffffffffff
+30002834822bc9974000002c0804005003f0000000000000ffffffffffffffff
+30002074822bc9974000002c0804005103f0000000000000ffffffffffffffff
+300020b4822bc9974000002c0804005203f0000000000000ffffffffffffffff
+300020f4822bc9974000002c0804005303f0000000000000ffffffffffffffff
+30002834822bc9975000002c0804005403f0000000000000ffffffffffffffff
+30002074822bc9975000002c0804005503f0000000000000ffffffffffffffff
+300020b4822bc9975000002c0804005603f0000000000000ffffffffffffffff
+300020f4822bc9975000002c0804005703f0000000000000ffffffffffffffff
+30002834822bc9976000002c0804005803f0000000000000ffffffffffffffff
+30002074822bc9976000002c0804005903f0000000000000ffffffffffffffff
+300020b4822bc9976000002c0804005a03f0000000000000ffffffffffffffff
+300020f4822bc9976000002c0804005b03f0000000000000ffffffffffffffff
+30002834822bc9977000002c0804005c03f0000000000000ffffffffffffffff
+30002074822bc9977000002c0804005d03f0000000000000ffffffffffffffff
+300020b4822bc9977000002c0804005e03f0000000000000ffffffffffffffff
+300020f4822bc9977000002c0804005f03f0000000000000ffffffffffffffff
+30002c0c5a81f9800000002c0a00000003fb10200000000000000000000000ff
+20000003b3060018000400000000000000000000000c03b30000000000610019
+3000383e164fc5000000002c0c00000003f0000000000000ffffffffffffffff
+3000307e164fc5000000002c0c00000103f0000000000000ffffffffffffffff
+300030be164fc5000000002c0c00000203f0000000000000ffffffffffffffff
+300030fe164fc5000000002c0c00000303f0000000000000ffffffffffffffff
+3000383e164fc5001000002c0c00000403f0000000000000ffffffffffffffff
+3000307e164fc5001000002c0c00000503f0000000000000ffffffffffffffff
+300030be164fc5001000002c0c00000603f0000000000000ffffffffffffffff
+300030fe164fc5001000002c0c00000703f0000000000000ffffffffffffffff
+3000383e164fc5002000002c0c00000803f0000000000000ffffffffffffffff
+3000307e164fc5002000002c0c00000903f0000000000000ffffffffffffffff
+300030be164fc5002000002c0c00000a03f0000000000000ffffffffffffffff
+300030fe164fc5002000002c0c00000b03f0000000000000ffffffffffffffff
+3000383e164fc5003000002c0c00000c03f0000000000000ffffffffffffffff
+3000307e164fc5003000002c0c00000d03f0000000000000ffffffffffffffff
+300030be164fc5003000002c0c00000e03f0000000000000ffffffffffffffff
+300030fe164fc5003000002c0c00000f03f0000000000000ffffffffffffffff
+3000383e164fc5004000002c0c00001003f0000000000000ffffffffffffffff
+3000307e164fc5004000002c0c00001103f0000000000000ffffffffffffffff
+300030be164fc5004000002c0c00001203f0000000000000ffffffffffffffff
+300030fe164fc5004000002c0c00001303f0000000000000ffffffffffffffff
+3000383e164fc5005000002c0c00001403f0000000000000ffffffffffffffff
+3000307e164fc5005000002c0c00001503f0000000000000ffffffffffffffff
+300030be164fc5005000002c0c00001603f0000000000000ffffffffffffffff
+300030fe164fc5005000002c0c00001703f0000000000000ffffffffffffffff
+3000383e164fc5006000002c0c00001803f0000000000000ffffffffffffffff
+3000307e164fc5006000002c0c00001903f0000000000000ffffffffffffffff
+300030be164fc5006000002c0c00001a03f0000000000000ffffffffffffffff
+300030fe164fc5006000002c0c00001b03f0000000000000ffffffffffffffff
+3000383e164fc5007000002c0c00001c03f0000000000000ffffffffffffffff
+3000307e164fc5007000002c0c00001d03f0000000000000ffffffffffffffff
+300030be164fc5007000002c0c00001e03f0000000000000ffffffffffffffff
+300030fe164fc5007000002c0c00001f03f0000000000000ffffffffffffffff
+3000383e164fc5008000002c0c00002003f0000000000000ffffffffffffffff
+3000307e164fc5008000002c0c00002103f0000000000000ffffffffffffffff
+300030be164fc5008000002c0c00002203f0000000000000ffffffffffffffff
+300030fe164fc5008000002c0c00002303f0000000000000ffffffffffffffff
+3000383e164fc5009000002c0c00002403f0000000000000ffffffffffffffff
+3000307e164fc5009000002c0c00002503f0000000000000ffffffffffffffff
+300030be164fc5009000002c0c00002603f0000000000000ffffffffffffffff
+300030fe164fc5009000002c0c00002703f0000000000000ffffffffffffffff
+3000383e164fc500a000002c0c00002803f0000000000000ffffffffffffffff
+3000307e164fc500a000002c0c00002903f0000000000000ffffffffffffffff
+300030be164fc500a000002c0c00002a03f0000000000000ffffffffffffffff
+300030fe164fc500a000002c0c00002b03f0000000000000ffffffffffffffff
+3000383e164fc500b000002c0c00002c03f0000000000000ffffffffffffffff
+3000307e164fc500b000002c0c00002d03f0000000000000ffffffffffffffff
+300030be164fc500b000002c0c00002e03f0000000000000ffffffffffffffff
+300030fe164fc500b000002c0c00002f03f0000000000000ffffffffffffffff
+3000383e164fc500c000002c0c00003003f0000000000000ffffffffffffffff
+3000307e164fc500c000002c0c00003103f0000000000000ffffffffffffffff
+300030be164fc500c000002c0c00003203f0000000000000ffffffffffffffff
+300030fe164fc500c000002c0c00003303f0000000000000ffffffffffffffff
+3000383e164fc500d000002c0c00003403f0000000000000ffffffffffffffff
+3000307e164fc500d000002c0c00003503f0000000000000ffffffffffffffff
+300030be164fc500d000002c0c00003603f0000000000000ffffffffffffffff
+300030fe164fc500d000002c0c00003703f0000000000000ffffffffffffffff
+3000383e164fc500e000002c0c00003803f0000000000000ffffffffffffffff
+3000307e164fc500e000002c0c00003903f0000000000000ffffffffffffffff
+300030be164fc500e000002c0c00003a03f0000000000000ffffffffffffffff
+300030fe164fc500e000002c0c00003b03f0000000000000ffffffffffffffff
+3000383e164fc500f000002c0c00003c03f0000000000000ffffffffffffffff
+3000307e164fc500f000002c0c00003d03f0000000000000ffffffffffffffff
+300030be164fc500f000002c0c00003e03f0000000000000ffffffffffffffff
+300030fe164fc500f000002c0c00003f03f0000000000000ffffffffffffffff
+30003837f9c760970000002c0c04004003f0000000000000ffffffffffffffff
+30003077f9c760970000002c0c04004103f0000000000000ffffffffffffffff
+300030b7f9c760970000002c0c04004203f0000000000000ffffffffffffffff
+300030f7f9c760970000002c0c04004303f0000000000000ffffffffffffffff
+30003837f9c760971000002c0c04004403f0000000000000ffffffffffffffff
+30003077f9c760971000002c0c04004503f0000000000000ffffffffffffffff
+300030b7f9c760971000002c0c04004603f0000000000000ffffffffffffffff
+300030f7f9c760971000002c0c04004703f0000000000000ffffffffffffffff
+30003837f9c760972000002c0c04004803f0000000000000ffffffffffffffff
+30003077f9c760972000002c0c04004903f0000000000000ffffffffffffffff
+300030b7f9c760972000002c0c04004a03f0000000000000ffffffffffffffff
+300030f7f9c760972000002c0c04004b03f0000000000000ffffffffffffffff
+30003837f9c760973000002c0c04004c03f0000000000000ffffffffffffffff
+30003077f9c760973000002c0c04004d03f0000000000000ffffffffffffffff
+300030b7f9c760973000002c0c04004e03f0000000000000ffffffffffffffff
+300030f7f9c760973000002c0c04004f03f0000000000000ffffffffffffffff
+30003837f9c760974000002c0c04005003f0000000000000ffffffffffffffff
+30003077f9c760974000002c0c04005103f0000000000000ffffffffffffffff
+300030b7f9c760974000002c0c04005203f0000000000000ffffffffffffffff
+300030f7f9c760974000002c0c04005303f0000000000000ffffffffffffffff
+30003837f9c760975000002c0c04005403f0000000000000ffffffffffffffff
+30003077f9c760975000002c0c04005503f0000000000000ffffffffffffffff
+300030b7f9c760975000002c0c04005603f0000000000000ffffffffffffffff
+300030f7f9c760975000002c0c04005703f0000000000000ffffffffffffffff
+30003837f9c760976000002c0c04005803f0000000000000ffffffffffffffff
+30003077f9c760976000002c0c04005903f0000000000000ffffffffffffffff
+300030b7f9c760976000002c0c04005a03f0000000000000ffffffffffffffff
+300030f7f9c760976000002c0c04005b03f0000000000000ffffffffffffffff
+30003837f9c760977000002c0c04005c03f0000000000000ffffffffffffffff
+30003077f9c760977000002c0c04005d03f0000000000000ffffffffffffffff
+300030b7f9c760977000002c0c04005e03f0000000000000ffffffffffffffff
+300030f7f9c760977000002c0c04005f03f0000000000000ffffffffffffffff
+30003c0fd21d90800000002c0e00000003fb10300000000000000000000000ff
+5001018000000000000000000000001400000000000000000000000000000000
+10010000000000000000000000000004b2004000200005c008000000b8000000
+20010004b408000c000400000000000000000000000604b4000000000031000d
+3000483ad8ed25a50000002e0000000003f0000000000000ffffffffffffffff
+3000407ad8ed25a50000002e0000000103f0000000000000ffffffffffffffff
+300040bad8ed25a50000002e0000000203f0000000000000ffffffffffffffff
+300040fad8ed25a50000002e0000000303f0000000000000ffffffffffffffff
+3000483ad8ed25a51000002e0000000403f0000000000000ffffffffffffffff
+3000407ad8ed25a51000002e0000000503f0000000000000ffffffffffffffff
+300040bad8ed25a51000002e0000000603f0000000000000ffffffffffffffff
+300040fad8ed25a51000002e0000000703f0000000000000ffffffffffffffff
+3000483ad8ed25a52000002e0000000803f0000000000000ffffffffffffffff
+3000407ad8ed25a52000002e0000000903f0000000000000ffffffffffffffff
+300040bad8ed25a52000002e0000000a03f0000000000000ffffffffffffffff
+300040fad8ed25a52000002e0000000b03f0000000000000ffffffffffffffff
+3000483ad8ed25a53000002e0000000c03f0000000000000ffffffffffffffff
+3000407ad8ed25a53000002e0000000d03f0000000000000ffffffffffffffff
+300040bad8ed25a53000002e0000000e03f0000000000000ffffffffffffffff
+300040fad8ed25a53000002e0000000f03f0000000000000ffffffffffffffff
+3000483ad8ed25a54000002e0000001003f0000000000000ffffffffffffffff
+3000407ad8ed25a54000002e0000001103f0000000000000ffffffffffffffff
+300040bad8ed25a54000002e0000001203f0000000000000ffffffffffffffff
+300040fad8ed25a54000002e0000001303f0000000000000ffffffffffffffff
+3000483ad8ed25a55000002e0000001403f0000000000000ffffffffffffffff
+3000407ad8ed25a55000002e0000001503f0000000000000ffffffffffffffff
+300040bad8ed25a55000002e0000001603f0000000000000ffffffffffffffff
+300040fad8ed25a55000002e0000001703f0000000000000ffffffffffffffff
+3000483ad8ed25a56000002e0000001803f0000000000000ffffffffffffffff
+3000407ad8ed25a56000002e0000001903f0000000000000ffffffffffffffff
+300040bad8ed25a56000002e0000001a03f0000000000000ffffffffffffffff
+300040fad8ed25a56000002e0000001b03f0000000000000ffffffffffffffff
+3000483ad8ed25a57000002e0000001c03f0000000000000ffffffffffffffff
+3000407ad8ed25a57000002e0000001d03f0000000000000ffffffffffffffff
+300040bad8ed25a57000002e0000001e03f0000000000000ffffffffffffffff
+300040fad8ed25a57000002e0000001f03f0000000000000ffffffffffffffff
+3000483ad8ed25a58000002e0000002003f0000000000000ffffffffffffffff
+3000407ad8ed25a58000002e0000002103f0000000000000ffffffffffffffff
+300040bad8ed25a58000002e0000002203f0000000000000ffffffffffffffff
+300040fad8ed25a58000002e0000002303f0000000000000ffffffffffffffff
+3000483ad8ed25a59000002e0000002403f0000000000000ffffffffffffffff
+3000407ad8ed25a59000002e0000002503f0000000000000ffffffffffffffff
+300040bad8ed25a59000002e0000002603f0000000000000ffffffffffffffff
+300040fad8ed25a59000002e0000002703f0000000000000ffffffffffffffff
+3000483ad8ed25a5a000002e0000002803f0000000000000ffffffffffffffff
+3000407ad8ed25a5a000002e0000002903f0000000000000ffffffffffffffff
+300040bad8ed25a5a000002e0000002a03f0000000000000ffffffffffffffff
+300040fad8ed25a5a000002e0000002b03f0000000000000ffffffffffffffff
+3000483ad8ed25a5b000002e0000002c03f0000000000000ffffffffffffffff
+3000407ad8ed25a5b000002e0000002d03f0000000000000ffffffffffffffff
+300040bad8ed25a5b000002e0000002e03f0000000000000ffffffffffffffff
+300040fad8ed25a5b000002e0000002f03f0000000000000ffffffffffffffff
+30004c0811679cd50000002e0040000003fb20000000000000000000000000ff
+20010005b1020008000400000000000000000000000401b10000000000210009
+3000583282bd32a50000002c0400000003f0000000000000ffffffffffffffff
+3000507282bd32a50000002c0400000103f0000000000000ffffffffffffffff
+300050b282bd32a50000002c0400000203f0000000000000ffffffffffffffff
+300050f282bd32a50000002c0400000303f0000000000000ffffffffffffffff
+3000583282bd32a51000002c0400000403f0000000000000ffffffffffffffff
+3000507282bd32a51000002c0400000503f0000000000000ffffffffffffffff
+300050b282bd32a51000002c0400000603f0000000000000ffffffffffffffff
+300050f282bd32a51000002c0400000703f0000000000000ffffffffffffffff
+3000583282bd32a52000002c0400000803f0000000000000ffffffffffffffff
+3000507282bd32a52000002c0400000903f0000000000000ffffffffffffffff
+300050b282bd32a52000002c0400000a03f0000000000000ffffffffffffffff
+300050f282bd32a52000002c0400000b03f0000000000000ffffffffffffffff
+3000583282bd32a53000002c0400000c03f0000000000000ffffffffffffffff
+3000507282bd32a53000002c0400000d03f0000000000000ffffffffffffffff
+300050b282bd32a53000002c0400000e03f0000000000000ffffffffffffffff
+300050f282bd32a53000002c0400000f03f0000000000000ffffffffffffffff
+3000583282bd32a54000002c0400001003f0000000000000ffffffffffffffff
+3000507282bd32a54000002c0400001103f0000000000000ffffffffffffffff
+300050b282bd32a54000002c0400001203f0000000000000ffffffffffffffff
+300050f282bd32a54000002c0400001303f0000000000000ffffffffffffffff
+3000583282bd32a55000002c0400001403f0000000000000ffffffffffffffff
+3000507282bd32a55000002c0400001503f0000000000000ffffffffffffffff
+300050b282bd32a55000002c0400001603f0000000000000ffffffffffffffff
+300050f282bd32a55000002c0400001703f0000000000000ffffffffffffffff
+3000583282bd32a56000002c0400001803f0000000000000ffffffffffffffff
+3000507282bd32a56000002c0400001903f0000000000000ffffffffffffffff
+300050b282bd32a56000002c0400001a03f0000000000000ffffffffffffffff
+300050f282bd32a56000002c0400001b03f0000000000000ffffffffffffffff
+3000583282bd32a57000002c0400001c03f0000000000000ffffffffffffffff
+3000507282bd32a57000002c0400001d03f0000000000000ffffffffffffffff
+300050b282bd32a57000002c0400001e03f0000000000000ffffffffffffffff
+300050f282bd32a57000002c0400001f03f0000000000000ffffffffffffffff
+30005c0d4743c7250000002c0600000003fb10100000000000000000000000ff
+5002028000000000000000000000000a00000000000000000000000000000000
+10020000000000000000000000000005b3008002800005c808000000b9000040
+20020006b50a0006000400000000000000000000000305b50000000000190019
+3000680dbc4abb4a0400002e4000000003f0000000000000ffffffffffffffff
+3000680dbc4abb4a1800002e4000000103f0000000000000ffffffffffffffff
+3000680dbc4abb4a2c00002e4000000203f0000000000000ffffffffffffffff
+3000680dbc4abb4a4000002e4000000303f0000000000000ffffffffffffffff
+3000680dbc4abb4a5400002e4000000403f0000000000000ffffffffffffffff
+3000680dbc4abb4a6800002e4000000503f0000000000000ffffffffffffffff
+3000680dbc4abb4a7c00002e4000000603f0000000000000ffffffffffffffff
+3000680dbc4abb4a9000002e4000000703f0000000000000ffffffffffffffff
+3000680dbc4abb4aa400002e4000000803f0000000000000ffffffffffffffff
+3000680dbc4abb4ab800002e4000000903f0000000000000ffffffffffffffff
+3000680dbc4abb4acc00002e4000000a03f0000000000000ffffffffffffffff
+3000680dbc4abb4ae000002e4000000b03f0000000000000ffffffffffffffff
+3000680dbc4abb4af400002e4000000c03f0000000000000ffffffffffffffff
+3000680b9132c0dd0800002e4004000d03f0000000000000ffffffffffffffff
+3000680b9132c0dd1c00002e4004000e03f0000000000000ffffffffffffffff
+3000680b9132c0dd3000002e4004000f03f0000000000000ffffffffffffffff
+3000680b9132c0dd4400002e4004001003f0000000000000ffffffffffffffff
+3000680b9132c0dd5800002e4004001103f0000000000000ffffffffffffffff
+3000680b9132c0dd6c00002e4004001203f0000000000000ffffffffffffffff
+3000680b9132c0dd8000002e4004001303f0000000000000ffffffffffffffff
+3000680b9132c0dd9400002e4004001403f0000000000000ffffffffffffffff
+3000680b9132c0dda800002e4004001503f0000000000000ffffffffffffffff
+3000680b9132c0ddbc00002e4004001603f0000000000000ffffffffffffffff
+3000680b9132c0ddd000002e4004001703f0000000000000ffffffffffffffff
+30006c0e6530e23a0000002e4040000003fb30000000000000000000000000ff
+20020007b6060004000400000000000000000000000203b60000000000110005
+300078355d048e4a0000002c0c00000003f0000000000000ffffffffffffffff
+300070755d048e4a0000002c0c00000103f0000000000000ffffffffffffffff
+300070b55d048e4a0000002c0c00000203f0000000000000ffffffffffffffff
+300070f55d048e4a0000002c0c00000303f0000000000000ffffffffffffffff
+300078355d048e4a1000002c0c00000403f0000000000000ffffffffffffffff
+300070755d048e4a1000002c0c00000503f0000000000000ffffffffffffffff
+300070b55d048e4a1000002c0c00000603f0000000000000ffffffffffffffff
+300070f55d048e4a1000002c0c00000703f0000000000000ffffffffffffffff
+300078355d048e4a2000002c0c00000803f0000000000000ffffffffffffffff
+300070755d048e4a2000002c0c00000903f0000000000000ffffffffffffffff
+300070b55d048e4a2000002c0c00000a03f0000000000000ffffffffffffffff
+300070f55d048e4a2000002c0c00000b03f0000000000000ffffffffffffffff
+300078355d048e4a3000002c0c00000c03f0000000000000ffffffffffffffff
+300070755d048e4a3000002c0c00000d03f0000000000000ffffffffffffffff
+300070b55d048e4a3000002c0c00000e03f0000000000000ffffffffffffffff
+300070f55d048e4a3000002c0c00000f03f0000000000000ffffffffffffffff
+30007c049956dbca0000002c0e00000003fb10300000000000000000000000ff
+f000000000000000000000000000000000000000000000000000000000000000
