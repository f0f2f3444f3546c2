diff --git a/model/pukeko_model.py b/model/pukeko_model.py
index 5b6634e..593408c 100644
--- a/model/pukeko_model.py
+++ b/model/pukeko_model.py
@@ -357,6 +357,7 @@ class FlushResult(NamedTuple):
     value: int
     inexact: bool = False
     overflow: bool = False
+    invalid: bool = False
 
 
 class Magnitude(NamedTuple):
@@ -478,6 +479,46 @@ def flush(total, mode):
     return FlushResult(encode_finite(int(negative), coefficient, exponent), inexact=rounded.inexact)
 
 
+# Flush with quantize
+
+def quantize_round(magnitude, exponent, target, mode):
+    """Round at the target exponent, or at the total's own exponent when the
+    target lies below it, then scale the coefficient to the target."""
+    drop = max(target - exponent, 0)
+    coefficient = magnitude.magnitude // 10**drop
+    sticky = magnitude.sticky
+    if drop:
+        round_digit = magnitude.magnitude // 10**(drop - 1) % 10
+        sticky = sticky or magnitude.magnitude % 10**(drop - 1) != 0
+    else:
+        round_digit = 0
+
+    if round_increment(mode, magnitude.negative, coefficient, round_digit, sticky):
+        coefficient += 1
+    coefficient *= 10**max(exponent - target, 0)
+    return Rounded(coefficient, target, round_digit != 0 or sticky)
+
+
+def flush_quantize(total, mode, target):
+    if total.nan or (total.pinf and total.ninf):
+        return FlushResult(QUIET_NAN)
+    if total.pinf or total.ninf:
+        return FlushResult(QUIET_NAN, invalid=True)
+
+    magnitude = flush_magnitude(total)
+    rounded = quantize_round(magnitude, total.exponent, target, mode)
+
+    # A zero coefficient fits at any target, so only a nonzero one is tested.
+    if rounded.coefficient >= 10**COEFFICIENT_DIGITS:
+        return FlushResult(QUIET_NAN, invalid=True)
+
+    if rounded.coefficient:
+        negative = magnitude.negative
+    else:
+        negative = zero_is_negative(total, magnitude.negative, rounded.inexact, mode)
+    return FlushResult(encode_finite(int(negative), rounded.coefficient, target), inexact=rounded.inexact)
+
+
 # Records and results
 
 VALUE_MASK = (1 << 128) - 1
@@ -497,9 +538,14 @@ def pack_record(value, group, opcode):
     return value | group << 128 | opcode << 137
 
 
-def pack_result(value, group, opcode, inexact=False, overflow=False, error=False):
+def pack_result(value, group, opcode, inexact=False, overflow=False, error=False, invalid=False):
     return (value | group << 128 | opcode << 137
-            | int(inexact) << 139 | int(overflow) << 140 | int(error) << 141)
+            | int(inexact) << 139 | int(overflow) << 140 | int(error) << 141 | int(invalid) << 142)
+
+
+def configure_payload(mode, quantize=False, target=0):
+    """Value field of a configure record; target is the biased exponent."""
+    return mode | int(quantize) << 3 | target << 4
 
 
 class Engine:
@@ -509,6 +555,8 @@ class Engine:
         self.groups = GROUPS_PER_LANE * lanes
         self.entries = [CLEARED_ENTRY] * self.groups
         self.mode = MODE_TIES_EVEN
+        self.quantize = False
+        self.target = 0
 
     def entry(self, group):
         return Total.unpack(self.entries[group])
@@ -521,6 +569,12 @@ class Engine:
             mode = value & 0b111
             if mode <= MODE_TOWARD_ZERO:
                 self.mode = mode
+            target = value >> 4 & EXPONENT_MASK
+            if not value >> 3 & 1:
+                self.quantize = False
+            elif target <= EXPONENT_MAX:
+                self.quantize = True
+                self.target = target
             return None
 
         if group >= self.groups:
@@ -534,8 +588,12 @@ class Engine:
             self.entries[group] = CLEARED_ENTRY
             return None
 
-        result = flush(self.entry(group), self.mode)
-        return pack_result(result.value, group, opcode, result.inexact, result.overflow)
+        if self.quantize:
+            result = flush_quantize(self.entry(group), self.mode, self.target)
+        else:
+            result = flush(self.entry(group), self.mode)
+        return pack_result(result.value, group, opcode, result.inexact, result.overflow,
+                           invalid=result.invalid)
 
     def run(self, records):
         results = []
