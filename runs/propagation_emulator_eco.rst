Top slew ECO on the routed database
===================================

The whole sign-off run on the rerouted top (run record "Top sign-off, whole
run on the rerouted top") read 106 ps of data slew at SS on three pins, all on
one net: an INVx1 of the ``test_mode`` distribution, driving 73 um of wire
(9.5 fF) to two repair buffers. Both modes hold ``test_mode`` by case
analysis, so the flow's timing gave the net no transition and its repair
never saw it; sign-off reads the slew of held nets too.

The new ECO stage (``flow/propagation_emulator/eco.tcl``, make target
``eco-top``) takes the routed database, extracts it, sets ``test_mode`` and
``scan_en`` free, and upsizes within its family and threshold flavour the
driver of each net whose slew reads over 76.5 ps (85% of the limit) at the
slow corner. Only the resized cells move, and only the nets on their pins
are routed again. Its report on the layout of that run::

    slew target ps 76.5 (limit 90.0), test_mode and scan_en free
    _07731_                                  INVx1_ASAP7_75t_L        -> INVx2_ASAP7_75t_L           121.0 ps
    resized cells 1, nets routed again 2
    nets over 90.0 ps after the ECO: 0
    nets over 60 ps after the ECO: 3, worst first
      load_slew12149/Y                             67.0 ps
      _07731_/Y                                    62.5 ps
      load_slew7453/Y                              61.7 ps

The router reported no violation on the two nets. The sign-off command's
electrical group on the ECO'd top (``--only electrical``)::

    FAIL  electrical   13 of 14 items passed, 152 s
            fail pending/slew/*/SS: nothing fails under the pending row
            propagation_emulator:electrical:slew/*/SS: remove the row

Every slew, capacitance and fanout item passed; the one failure was the
pending row itself, which has since been removed. The flow's setup and hold
after the final stage were unchanged (+110.5 ps, +16.9 ps).
