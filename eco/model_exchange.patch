diff --git a/model/tdec_model_pkg.sv b/model/tdec_model_pkg.sv
index f8ccc6a..f6efe4d 100644
--- a/model/tdec_model_pkg.sv
+++ b/model/tdec_model_pkg.sv
@@ -127,7 +127,7 @@ package tdec_model_pkg;
   endfunction
 
   function automatic bit exchange(waveform_t w, int j);
-    return permute(w, j) % 2 == 0;
+    return permute(w, j) % 2 == 1;
   endfunction
 
   function automatic bit waveform_valid(waveform_t w);
@@ -789,7 +789,7 @@ package tdec_model_pkg;
           int lambda_w = llr_word[addr][code == 0 ? 3 : 5];
           int e[4];
           address[k] = addr;
-          swapped[k] = code == 1 && addr % 2 == 0;
+          swapped[k] = code == 1 && exchange(wave, k);
           e[0] = 0;
           e[1] = h == 1 ? 0 : extrinsic[addr][0];
           e[2] = h == 1 ? 0 : extrinsic[addr][1];
diff --git a/tb/tdec_model_tb.sv b/tb/tdec_model_tb.sv
index 3265ce1..f0e5586 100644
--- a/tb/tdec_model_tb.sv
+++ b/tb/tdec_model_tb.sv
@@ -130,7 +130,7 @@ module tdec_model_tb;
         check(pi >= 0 && pi < n && !seen[pi], $sformatf("N=%0d pi(%0d) = %0d repeats", n, j, pi));
         if (pi >= 0 && pi < n) seen[pi] = 1;
         check((pi % 2 == 0) == (j % 2 == 1), $sformatf("N=%0d parity of pi(%0d)", n, j));
-        check(exchange(w, j) == (pi % 2 == 0), $sformatf("N=%0d exchange flag of step %0d", n, j));
+        check(exchange(w, j) == (pi % 2 == 1), $sformatf("N=%0d exchange flag of step %0d", n, j));
       end
     end
 
@@ -171,8 +171,8 @@ module tdec_model_tb;
       check_encoder("encoder 1", n, burst.a, burst.b, burst.y1, burst.w1);
       for (int j = 0; j < n; j++) begin
         int k = own_permute(row, j);
-        a2[j] = k % 2 == 0 ? burst.b[k] : burst.a[k];
-        b2[j] = k % 2 == 0 ? burst.a[k] : burst.b[k];
+        a2[j] = k % 2 == 1 ? burst.b[k] : burst.a[k];
+        b2[j] = k % 2 == 1 ? burst.a[k] : burst.b[k];
       end
       check_encoder("encoder 2", n, a2, b2, burst.y2, burst.w2);
     end
