source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# CLOCK CELLS
# The clock mux and the forwarding inverter are built from named cells, so
# that the constraints and the clock tree find them and synthesis can't merge
# them into other logic.
chtype -set clock_mux {t:clock_mux$*}
chtype -set clock_forward {t:clock_forward$*}
delete {clock_mux$*} {clock_forward$*}
read_verilog $::env(PROJECT_DIR)/flow/clock_cells.v
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
# The coarse and fine steps of synth -flatten, with changes so that every
# register keeps the name that the RTL gives it. Memory widening would join
# several words of an unpacked array into one (store[0] would then hold
# store[0] to store[3]), a read register merged into its memory would come
# back as an unnamed copy of the address register, and FSM recoding would
# leave the old state register unnamed beside the new one.
#
# Every flip-flop is also kept through these steps, so that no two
# registers of equal next state are merged (keep_register marks those that
# the RTL does not keep). Such registers start at different values, so a
# merged pair is not the RTL, and copies made for fanout would be lost. Word
# reduction skips kept cells because it joins equal bits of one register.
# Constant registers are still removed.
yosys proc
check
flatten
setattr -set keep 1 -set keep_register 1 t:$*dff* a:keep %d
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce t:* a:keep %d
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean
opt -fast -full
memory_map
setattr -set keep 1 -set keep_register 1 t:$*dff* a:keep %d
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast
hierarchy -check
check

chformal -remove
delete t:\$print
setattr -unset keep a:keep_register
setattr -unset keep_register
yosys rename -wire
opt_clean -purge

# CLOCK GATES
# Registers that share an enable get one gate. SE is tied low here and is
# joined to scan_en when the scan flops are swapped in after placement.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
