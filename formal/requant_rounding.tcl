yosys -import

set requantizer $::env(REQUANTIZER)
set timeout $::env(PROOF_TIMEOUT)

# READ
# The clocked assertion is left out, so that only the logic is compared. Its
# clock then drives nothing and leaves the ports.
read_slang --ignore-assertions --top tsa_requantizer $requantizer
read_slang --top tsa_requant_exact formal/tsa_requant_exact.sv
yosys proc
opt_clean
select -assert-none {t:$check} {t:$assert} {t:$assume} {t:$cover} {t:$dff} {t:$dlatch}
select -assert-none {tsa_requantizer/w:clk} %co {tsa_requantizer/c:*} %i
delete -port tsa_requantizer/clk
opt_clean

# MITER
miter -equiv -flatten -make_outputs tsa_requant_exact tsa_requantizer miter
hierarchy -top miter

# PROOF
sat -verify -timeout $timeout -show-ports -prove trigger 0 miter
