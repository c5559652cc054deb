.. ==============================================================================
.. r22_read_derate.rst    Both revisions with the SRAM read derate of 21.1
.. ==============================================================================

=====================================================
Run r22: the SRAM read derate of 21.1, taken back
=====================================================

Commit ``8ed9ca9`` raised the late derate on the SRAM macro's cell delays
from 15.3 to 21.1 (run sram_layout, section 6). Both revisions were rebuilt
from synthesis with it, and ``signoff run --record`` was run on each.

======================== ======================= =======================
Figure                   Rev A                   Rev B
======================== ======================= =======================
verdict                  SIGNOFF PASS            SIGNOFF FAIL: electrical
setup, slow corner       +0.795 ns               +1.000 ns
hold, fast corner        +0.101 ns               +0.087 ns
shift setup, slow        +4.21 ns                +4.21 ns
port register skew       183 ps                  304 ps
clock slew, typical      130.8 ps                114.0 ps
static drop              0.23%                   0.23%
power, workload run      48.1 mW                 49.8 mW
cells, synthesized       27,495                  30,549
======================== ======================= =======================

Rev B's miss: one data pin, ``u_regfile._12696_/D``, at 1.533 ns of slew at
the slow corner in func and shift, against the 1.5 ns limit. Of rev A's own
checks, the clock check missed one window: SRAM 5, port 1, read starting
0.304 ns after the earliest capture register's edge, against 0.3 ns. The
scan check passed; the others of ``make signoff`` were not reached in this
session, and rev B's own checks were not run.

Neither miss was traced to its cause, for want of time. The derate went back
to 15.3, which restores the constraints, and so the layouts, of run r21; the
figures that run r22's ``--record`` wrote were not kept, and runs/signoff.csv
holds run r21's. The larger derate stays open in ``signoff/pending`` with
the SRAM read.
