.. -----------------------------------------------------------------------------
.. slack_correlation.rst : flow and sign-off setup slack, third layout
.. -----------------------------------------------------------------------------

=============================
Flow and sign-off setup slack
=============================

The closure requirement asks that, on the 100 worst setup endpoints, the
flow's routed slack lies within 0.1 ns of sign-off's. It was measured on the
third layout (flow of commit 8ddca95, ``build/flow4``) against its sign-off
run ``flow4_main``. The two sides agree to within 0.00001 ns on all 100
endpoints, so the requirement is met.

1 Measurement
=============

``scripts/slack_correlation`` opens the final database with the flow's own
views and constraints (mission mode, ``constraints/func.sdc``, clock tree
built) and extracts it with the flow's ``extract_corners`` at the slow corner
only, as the ECO does. The SPEF is kept in the work folder with a stamp of
the database it came from and is read back on later runs. The setup slack of
every endpoint is taken from one path for each endpoint and path group, and
the smaller slack is kept where two clocks reach an endpoint. Output ports
count as setup endpoints on both sides.

On the sign-off side the script reads the mission-mode slow corner table of
the run (``timing/func/slow_1p08V_125C/sta.tsv``). Its slack rows hold kind,
side, check, a flag, slack, endpoint and startpoint. The rows of side ``max``
and check ``setup`` or ``output setup`` are used, again with the smaller
slack for each endpoint. A slack row with another column count or a slack
that is not a finite number fails the check. The 100 worst sign-off endpoints
are then looked up on the flow side. The check fails if one of them is
missing there or differs by more than 0.1 ns.

The commands were run from the project root at 2 threads:

.. code-block:: sh

   make check-slack-correlation FLOW_BUILD=build/flow4 \
     SIGNOFF_OUT=build/signoff/flow4_main SLACK_WORK=build/slack_work
   make check-slack-correlation-bad FLOW_BUILD=build/flow4 \
     SIGNOFF_OUT=build/signoff/flow4_main SLACK_WORK=build/slack_work

The first session, with extraction, took 72 s. A session that reads the kept
SPEF takes about 40 s. The SPEF leaves 631 drivers without a wire and none
partly annotated. These drivers were not classified in this run.

2 Results
=========

The figures of the third layout are listed below.

====================================  ==========================================
Figure                                Third layout, sign-off run ``flow4_main``
====================================  ==========================================
Setup endpoints, flow / sign-off      18,887 / 18,887
Worst setup slack, flow               +0.0635 ns
Worst setup slack, sign-off           +0.0635 ns (the same endpoint)
Slack of the 100th worst endpoint     +0.8041 ns (sign-off)
Difference, largest absolute          0.000008 ns
Difference, median                    0.000000 ns
Endpoints within 0.1 ns               100 of 100
Endpoints missing on the flow side    0
Verdict                               PASS
====================================  ==========================================

The script's summary lines read::

    slack_correlation: worst setup slack, flow 0.0635 ns at u_core.u_matcher.u_line_memory.line_addr[13]$_DFFE_PN0P_/D (18887 endpoints)
    slack_correlation: worst setup slack, sign-off 0.0635 ns at u_core.u_matcher.u_line_memory.line_addr[13]$_DFFE_PN0P_/D (18887 endpoints)
    slack_correlation: flow minus sign-off on 100 endpoints, largest 0.0000 ns, median +0.0000 ns, 100 within 0.100 ns
    slack_correlation: PASS, the 100 worst sign-off setup endpoints lie within 0.100 ns of the flow

The ten worst sign-off endpoints are given below with both slacks. The
difference is flow minus sign-off, in picoseconds.

====  ==================================================================  =========  =========  ==========
Rank  Endpoint                                                            Flow       Sign-off   Difference
                                                                          (ns)       (ns)       (ps)
====  ==================================================================  =========  =========  ==========
1     ``u_core.u_matcher.u_line_memory.line_addr[13]$_DFFE_PN0P_/D``      0.063500   0.063497   +0.003
2     ``u_core.u_matcher.g_lane[0].u_lane.new_sums[31]$_DFF_P_/D``        0.092450   0.092449   +0.001
3     ``u_core.u_bist_line23/fail[0]$_DFF_PN0_/D``                        0.113592   0.113591   +0.001
4     ``u_core.u_pixel_input.word[4]$_DFF_PN0_/SCD``                      0.126644   0.126645   -0.001
5     ``u_core.u_matcher.u_right_enter.selected[20]$_DFF_P_/D``           0.130460   0.130460   0.000
6     ``u_core.u_matcher.u_right_enter.selected[45]$_DFF_P_/D``           0.139862   0.139861   +0.001
7     ``u_core.u_matcher.g_lane[1].u_lane.new_sums[15]$_DFF_P_/D``        0.159115   0.159120   -0.005
8     ``u_core.u_matcher.g_lane[0].u_lane.new_sums[28]$_DFF_P_/D``        0.214377   0.214378   -0.001
9     ``u_core.u_matcher.g_lane[1].u_lane.new_sums[14]$_DFF_P_/D``        0.222482   0.222487   -0.005
10    ``u_core.u_pixel_input.storage[1][9]$_DFFE_PP_/SCD``                0.243597   0.243597   0.000
====  ==================================================================  =========  =========  ==========

Differences of a few femtoseconds are at the level of rounding in the written
slacks and parasitics. The comparison therefore shows that the flow times the
routed layout as sign-off does. It does not test the kit's extraction rules
against any other extractor.

3 Failing inputs
================

``check-slack-correlation-bad`` writes copies of the sign-off table under the
work folder and expects the check to fail on each. All three failed as
expected in this run.

=============================================  ===============================================
Input                                          Report
=============================================  ===============================================
Every setup slack raised by 0.2 ns             100 of the 100 worst endpoints differ by more
                                               than 0.100 ns (each by -0.200 ns)
First setup row without its startpoint         Unparsed slack row, with file and line
No table in the sign-off folder                No sign-off timing table
=============================================  ===============================================

4 Not compared
==============

Only setup in mission mode at the slow corner was compared. Hold and the
removal checks (side ``min``), the recovery checks on the reset pins (worst
+0.249 ns at sign-off), the bist and shift modes and the typical and fast
corners were not compared. Endpoints beyond the 100 worst were timed on both
sides but not judged.
