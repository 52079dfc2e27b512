.. -----------------------------------------------------------------------------
.. bist_netlist.rst : memory BIST on the synthesised netlist
.. -----------------------------------------------------------------------------

BIST on the netlist
===================

The memory BIST was run on the synthesised netlist (``1_2_yosys.v`` of the RTL
at commit 6184922, 46,920 cells and macros) in Icarus with the kit's cell, pad
and SRAM models (``make check-bist-netlist``). The harness
``scripts/bist_tb.sv`` drives the chip pins only. After rst_n it writes
CONTROL.BIST_START over SPI, reads STATUS every 2 us until BIST_BUSY falls, and
then reads the BIST_FAIL register. A run passes with BIST_DONE 1, STATUS.BIST_FAIL
0 and BIST_FAIL 0x0000.

The faulty runs (``make check-bist-netlist-bad``) replace the kit's behavioural
SRAM core with a copy, made at run time in build/, in which one cell of one
instance (address 0x0A5, bit 17) is stuck at 1. Each must fail with exactly that
macro's bit in BIST_FAIL and with STATUS.BIST_FAIL set.

The table below gives the three runs.

=======================  ===========  ==============  ===========  ============
Run                      BIST time    STATUS          BIST_FAIL    Result
=======================  ===========  ==============  ===========  ============
Kit models               93.7 us      0x0020          0x0000       pass
u_acc3 cell stuck at 1   93.7 us      0x0060          0x0080       fails, bit 7
u_best_right, stuck      93.7 us      0x0060          0x0800       fails, bit 11
=======================  ===========  ==============  ===========  ============

The passing run printed::

    bist: STATUS after reset 0x0000
    bist: 25 polls, BIST_BUSY low 93.7 us after BIST_START
    bist: STATUS 0x0020 BIST_BUSY 0 BIST_DONE 1 BIST_FAIL 0
    bist: BIST_FAIL register 0x0000
    bist_netlist: PASS, BIST_DONE 1 and BIST_FAIL 0 on build/flow/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v

The two-port run printed::

    bist_netlist: u_best_right has cell 0x0a5 bit 17 stuck at 1 (RM_IHPSG13_2P_core_behavioral_bm_bist_ideal_stuck.v)
    bist: STATUS 0x0060 BIST_BUSY 0 BIST_DONE 1 BIST_FAIL 1
    bist: BIST_FAIL register 0x0800
    bist_netlist: FAIL, STATUS 0x0060 (STATUS.BIST_FAIL 1), BIST_FAIL 0x0800 (u_best_right) on build/flow/orfs/results/ihp-sg13g2/baghlan/base/1_2_yosys.v

The BIST ends 93.7 us after BIST_START (the poll interval included), within the
0.1 ms that the bench allows. Each run takes about 55 s of simulation.

Not run yet: the final netlist, which the flow has not written
(``make check-bist-final`` fails on the missing file). The SRAM models are
functional, so the run shows the sequence and the compare logic, not the
macros' timing.
