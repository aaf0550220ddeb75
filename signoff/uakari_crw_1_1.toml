# POWER
# Each SRAM is modelled at exactly its specified power: the typical views
# are the kit's with their power tables at zero (make views), and the
# figures below are added per instance. The bench runs of release
# 1.1's sources name the patched cases, so the workload run's name carries them too.
[power]
workload = "test=workload,cases=cases"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 2.0, fakeram7_64x28 = 0.5 }

# CANCEL HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_cancel", "u_core_regs.u_cancel_sync.sync_out"]
reason = "the register reset's cancel and the core's return of it, each through a two-flop synchronizer"
