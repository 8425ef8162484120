# Alassio-DHT

Alassio-DHT is the delayed-hit cluster trigger core of an endcap timing-layer
concentrator, on IHP SG13G2 at 120.24 MHz. It takes four 32-bit hit streams,
one per sensor module, and returns a trigger stream of delayed-hit candidates
and a readout stream of accepted crossings. It is built as one hardened
partition `dht_part`, placed four times, under the top `dht_top`.

## State

Only the specification of the ports, formats and behaviour
(`doc/interface.rst`, a first version) and the wrappers for the SRAMs, clock
gates and synchronizers (`rtl/`) exist. There is no RTL of the units yet, no
testbench, no constraints and no layout, so there is no layout picture and no
measured result.

| Target | Specification | Measured |
|---|---|---|
| core clock | 120.24 MHz | not yet run |
| trigger link clock | 160.32 MHz | not yet run |
| hit rate | 100% | not yet run |
| trigger latency | 27 cycles | not yet run |
| readout latency | 15 cycles | not yet run |
| utilization | 52% routed | not yet run |
| static IR drop | 3% per rail | not yet run |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout and the ihp-sg13g2 kit in
`$PDK_ROOT`.

## Test

    make test

This compares the locked sign-off limits in `signoff/` with the locked copies
at both levels. It is the only check that can run today.
