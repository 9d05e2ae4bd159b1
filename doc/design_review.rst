Anadyr-EQ design review
=======================

The plan was reviewed before design work, from the requirements and the plan
alone, by readers who had no part in it. Each row below is a fault that was
shown with a concrete failing case, the fix now in the specification, and the
test or run that covers it. Rows R1 to R8 come from the first review. Rows R9
to R14 come from a second reading of the plan, whose cases were worked by
hand. Where a test named here does not pass yet, the README lists it as
open.

Budgets that the first review recomputed and found closed: the row width and
height, pins per edge at the M4 pitch, the error loop at SS with the macros'
10% derate, the port budgets, the memory ports' use, and the partition's IR
drop.

===  ============================================  ========  ==============================================  ==================================================
id   failing case                                  severity  fix                                             covered by
===  ============================================  ========  ==============================================  ==================================================
R1   The filter runs before the carrier            high      Snapshot averaging moves each 2x2 tap block      model study (doc/model.rst), case ``tx_offset``
     rotation, so its conjugate taps turn with               into the decision frame before it is added      in the testbench's workload and ``review`` runs
     twice the carrier phase. With an offset of              (see R9).
     Rs/1024 the pass average of the conjugate
     taps is zero and the transmitter terms are
     lost.
R2   16-bit history fields cannot hold a sum of    medium    Sample every 32nd symbol, 16 samples a pass,    case ``saturate``, history compared bit for bit
     512 taps, and scaling each tap by 1/512                 each scaled by 1/16 with rounding and           through ``SNAP_DATA``
     first rounds small taps to zero.                        saturation, at most 8 LSB of error.
R3   The receiver-side gradient cannot read one    medium    Two word pairs a read-port idle window over     case ``rx_adapt``, receiver-side taps read back
     symbol's taps in the idle cycles before the             the 16 symbols after the chosen one, with its   through ``RX_TAP`` and compared with the model
     copy is overwritten.                                    error held; the model does the same.
R4   A reset of one domain breaks the register     high      Bundle registers without reset, each side       testbench ``resets`` run: core reset during a
     handshake: a core reset clears the read data            holds its level through its own reset until     read, register reset during a write, and an
     of a completed read, a register reset clears            the other side's level falls.                   access in the first cycle after each reset
     the bundle before the core samples it.
R5   A registered ``scan_en`` shifts chain data    high      ``scan_en`` is a buffered net, never            floorplan and scan check (no register on a scan
     into itself.                                            registered.                                     enable net); scan shift simulation
R6   Clock gates closed during reset keep the      high      The ``clock_gate`` wrapper forces its enable    four-state simulation after reset; gate-level
     synchronous reset out of the gated                      while its domain's reset is asserted.           simulation from random starts
     registers.
R7   ``smpK_ready`` stays high into a core reset   medium    The ready register is cleared by the            testbench ``resets`` run: ready falls at the
     for 12 cycles, and a beat is accepted while             partition's reset pin, one cycle ahead of the   stated cycle on channels 0 and 7 and no beat
     the partition is already in reset.                      internal reset.                                 is accepted in reset
R8   The outline sized from synthesized area       medium    26,000 is the placed count, and the outline     floorplan check on each placed layout; first
     reads 61% once scan flops and hold buffers              is set from the placed area.                    placement's area in runs/
     are placed.
R9   Averaging that rotates only the outputs       high      Each block is averaged as R(-phi) B R(phi),      model study case (a); case ``tx_offset``
     turns the linear taps by -phi and the                   which keeps both parts constant.
     conjugate taps by +phi, so an offset of
     2 pi/512 rad a symbol cancels both.
R10  The square slicer locks at any quarter        high      Not fixed yet. The specification has no         open; model study case (b) shows the sign
     turn. At 90 degrees the reported skew has               quadrant reference.                             change
     the wrong sign and the gain ratio is
     inverted.
R11  The crossing levels have no reset, so at      high      The request falls when the acknowledge rises,   testbench ``resets`` run; gate-level simulation
     power-up request and acknowledge can both be            and both levels clear while both resets are     from random starts
     high (deadlock) or a random access can be               asserted together, which power-up requires.
     performed.
R12  The main taps can absorb receiver skew        medium    During the first ``RX_PASSES`` passes the       model study case (c); case ``rx_adapt``
     faster than the receiver-side stage, so it              main update keeps only the strictly linear
     is reported as transmitter skew.                        part of each block, and the receiver-side
                                                             taps then freeze.
R13  The replay wraps from symbol 511 to 0 with    medium    Each pass clears both windows, replays ten      model study case (d); every testbench case
     no rule for phase, windows or updates.                  fill symbols with no update, and restarts the   runs two passes
                                                             carrier phase at the value found for symbol 0.
R14  The main taps have no starting values, and    medium    ``TAP_ADDR``, ``TAP_LO`` and ``TAP_HI`` load     model study case (e); case ``pol_rotate``
     decision-directed LMS from an identity start            starting taps, for example from the channel's
     fails under a 30 degree polarization                    converged main equalizer.
     rotation.
===  ============================================  ========  ==============================================  ==================================================
