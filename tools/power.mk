# ACTIVITY
# $(call activity_simulate,top,sources,log,defines,plusargs,activity file,scope,from ns)
# Poppy writes SAIF for every net under the scope, from the given time to the
# end of the run. Its time step is the bench's 1 ps.
activity_simulate = $(POPPY) sim --threads $(CHECK_SIM_THREADS) --seed $(CHECK_SIM_SEED) --timescale 1ns/1ps -nospecify \
  --top $(1) $(addprefix -D,$(4)) $(2) $(addprefix +,$(5)) \
  --activity $(6) --activity-scope $(7) --activity-from $$(($(8) * 1000)) > $(3) 2>&1
