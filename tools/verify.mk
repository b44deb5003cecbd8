# SIMULATION
# Four states throughout, so registers start unknown. A netlist runs on the kit's cell
# models without their timing, and the netlist, which has no time scale, takes 1 ns.
sim_threads = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
sim_rtl = $(SIM_TOOL) sim $(sim_threads) -f $(1) --top $(2) --seed $(3)
sim_gates = $(SIM_TOOL) sim $(sim_threads) -f $(1) --top $(2) --seed $(3) -nospecify --timescale 1ns/1ps
sim_bench = $(SIM_TOOL) sim $(sim_threads) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps
# As sim_bench, with every signal and array of the design dumped to the VCD $(3)
sim_bench_dump = $(SIM_TOOL) sim $(sim_threads) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -vcd $(3) +vcd_arrays

# LAYOUT SCRIPTS
# As pnr_run, with the thread count given and the output left on the terminal.
pnr_script = $(PNR_TOOL) -exit -no_init -no_splash -threads $(1) $(2)

# EQUIVALENCE
equiv_run = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) sh tools/equiv.sh $(1)
