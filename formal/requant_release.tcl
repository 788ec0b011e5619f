yosys -import

set requantizer $::env(REQUANTIZER)
set timeout $::env(PROOF_TIMEOUT)

# READ
# The clocked assertion of either form is left out, so that only the logic is
# compared.
read_slang --ignore-assertions --top tsa_requantizer $requantizer
read_slang --ignore-assertions --top tsa_requantizer_1_0 formal/tsa_requantizer_1_0.sv
yosys proc
opt_clean
select -assert-none {t:$check} {t:$assert} {t:$assume} {t:$cover} {t:$dlatch}

# RESULT REGISTER OF RELEASE 1.0
# Release 1.1 leaves this register to the packing slots. Its D input drives the
# result instead, so that both forms are compared in the same cycle.
select -assert-count 1 {tsa_requantizer_1_0/t:$dff}
select -assert-none {tsa_requantizer/t:$dff}
set next [tee -q -s result.string select -list {tsa_requantizer_1_0/t:$dff} {%ci:+$dff[D]} w:* %i]
set next [lindex [split [string trim $next] /] 1]
connect -set result $next tsa_requantizer_1_0
opt_clean
select -assert-none {t:$dff}

# MITER
miter -equiv -flatten -make_outputs tsa_requantizer_1_0 tsa_requantizer miter
hierarchy -top miter

# PROOFS
# In INT8 mode release 1.0 sign-extends bits 31:8 and release 1.1 passes the
# value, and the packing slots read bits 7:0 alone, so only those are compared.
sat -verify -timeout $timeout -show-ports -set in_saturate 0 -prove trigger 0 miter
sat -verify -timeout $timeout -show-ports -set in_saturate 1 -prove {gold_result[7:0]} {gate_result[7:0]} miter
