# RTL
[[edit]]
patch = "rtl_exchange"
file = "rtl/engine/tdec_engine_control.sv"
line = "exchange <= {exchange[3:2],"
released = "second_code && !address[1][0]"
eco = "second_code && address[1][0]"

# MODEL
[[edit]]
patch = "model_exchange"
file = "model/tdec_model_pkg.sv"
line = "return permute(w, j) % 2"
released = "% 2 == 0;"
eco = "% 2 == 1;"

[[edit]]
patch = "model_exchange"
file = "model/tdec_model_pkg.sv"
line = "swapped[k] = code == 1 &&"
released = "addr % 2 == 0;"
eco = "exchange(wave, k);"

# MODEL SELF-TEST
[[edit]]
patch = "model_exchange"
file = "tb/tdec_model_tb.sv"
line = "check(exchange(w, j) =="
released = "(pi % 2 == 0)"
eco = "(pi % 2 == 1)"

[[edit]]
patch = "model_exchange"
file = "tb/tdec_model_tb.sv"
line = "a2[j] = k % 2"
released = "k % 2 == 0 ?"
eco = "k % 2 == 1 ?"

[[edit]]
patch = "model_exchange"
file = "tb/tdec_model_tb.sv"
line = "b2[j] = k % 2"
released = "k % 2 == 0 ?"
eco = "k % 2 == 1 ?"

# SPECIFICATION
[[edit]]
patch = "specification_exchange"
file = "doc/specification.rst"
line = "A and B are exchanged in the couples of"
released = "of even natural index"
eco = "of odd natural index"

[[edit]]
patch = "specification_exchange"
file = "doc/specification.rst"
line = "(A, B) otherwise. We call this the exchange flag"
released = "even, and (A, B)"
eco = "odd, and (A, B)"
