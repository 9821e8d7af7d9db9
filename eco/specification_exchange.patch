diff --git a/doc/specification.rst b/doc/specification.rst
index 32f9105..9737105 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -58,9 +58,9 @@ prime to N and every Q(r) is a multiple of 4, as in every reference waveform
 and every Q(r) are multiples of 4 and P is odd, pi(j) is even exactly when j
 is odd.
 
-A and B are exchanged in the couples of even natural index: the second
+A and B are exchanged in the couples of odd natural index: the second
 encoder's input at step j is (B, A) of natural couple pi(j) when pi(j) is
-even, and (A, B) otherwise. We call this the exchange flag of step j.
+odd, and (A, B) otherwise. We call this the exchange flag of step j.
 
 Reference waveforms
 ~~~~~~~~~~~~~~~~~~~
