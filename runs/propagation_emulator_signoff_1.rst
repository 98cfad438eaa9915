Top sign-off, first whole runs
==============================

The first whole run of the sign-off command on the routed top stopped in
every check that reads the final netlist::

    ERROR rtl          0 of 1 items passed, 22 s
            error run: yosys exited with 1: .../layout/final.v:37382: ERROR: Cannot add cell
            `\clock_centre' because a signal with the same name was already created ...
    FAIL  parasitics   0 of 3 items passed, 275 s
            fail SS: 22 of 19861 loaded nets have no or partial parasitics (unrouted or open?):
            clock_centre, clock_early, clock_group0, clock_group1, clock_group2 and 17 more

The hand-placed buffers of the top's clock distribution and their output nets
had one name each. The nets now end in ``_out``, and the routed top came out
the same (flow WNS +38.6 ps, hold +15.1 ps).

The second run read the netlist and failed one more check::

    FAIL  crossings    1 of 2 items passed, 180 s
            fail unlisted/func: 101 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
            to u_group7.cfg_req (clk_core), ...

Most were the register port's synchronizers and held fields, which were not
yet listed. The path from ``rst_core_n`` to the groups' ``cfg_req`` was a
real fault: forwarding was gated by the reset synchronizer's raw output,
which falls with the pin at any phase, so the groups' request flops could
capture a partial edge. Forwarding is now gated by the registered reset, one
cycle before the groups are reset. All ten testbench runs pass on the change,
and the top was routed again (flow WNS +24.6 ps, hold +12.3 ps, no router
violation). The register port's crossings are listed with their schemes.
