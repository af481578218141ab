# The simulator of the project's own checks: $(1) file list, $(2) top module.
# Plusargs follow the call. The kit's cell models run without their timing,
# and the memories with their functional model, from an unknown start.
simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL -f $(1) --top $(2)
