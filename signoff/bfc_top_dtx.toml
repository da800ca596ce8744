# Cell-DTX power record of the base top: the workload run with its DTX
# stretch (+dtx, every other symbol muted at line rate with an SRS set going
# on), power taken over that stretch only. A record beside the ECO revision's,
# not a limit: run with --only power.
include = "signoff/bfc_top.toml"

[power]
workload = "test=workload +dtx"
from_ns = "dtx_start_ns"
to_ns = "dtx_end_ns"
