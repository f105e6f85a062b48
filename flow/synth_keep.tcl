# kept module boundaries
# Each unit keeps its instance path, which the fence, the constraints and the
# cell count by unit rely on. The memory wrappers stay whole because the six
# coarse-row wrappers see the same address and data, and merged pin registers
# could no longer sit next to their own macro. The arithmetic modules inside
# the median and the smoothing are flattened into their unit, so constants
# and unused bits are removed across their ports.
setattr -mod -set keep_hierarchy 1 \
  {mvpp_ingress$*} {mvpp_line_buffer$*} {mvpp_median$*} {mvpp_smooth$*} \
  {mvpp_consistency$*} {mvpp_clamp$*} {mvpp_egress$*} {mvpp_pm_if$*} \
  {mvpp_sync$*} {mvpp_clock_gate$*} {mvpp_sram_256x256$*} {mvpp_sram_256x64$*}
