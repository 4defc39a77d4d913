# SIMULATOR
POPPY ?= poppy
CHECK_SIM_THREADS ?= 4
CHECK_SIM_SEED ?= 1

# $(call check_simulate,top,sources,log,defines,plusargs)
# Netlists start from X on the kit's cell models with their specify blocks
# off, so every run is zero-delay and judges function only.
check_simulate = $(POPPY) sim --threads $(CHECK_SIM_THREADS) --seed $(CHECK_SIM_SEED) --timescale 1ns/1ps -nospecify \
  --top $(1) $(addprefix -D,$(4)) $(2) $(addprefix +,$(5)) > $(3) 2>&1

# TIMER
# $(call check_timing,script,log)
# A net without parasitics (STA-3366) fails the run, because estimated wires
# would hide what flat timing is for.
check_timing = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  && ! grep -q 'STA-3366' $(2)
