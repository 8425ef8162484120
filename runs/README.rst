Runs
====

Each row is a flow run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, on
placement parasitics with ideal clocks unless the stage says otherwise.
Area is the standard-cell area of the level, macros and partitions left out.
Hold, overflow and DRC count are given from the clock tree and routing
stages on. Runs from route-1 on are timed on extracted parasitics with
propagated clocks, and the sign-off runs with the sign-off command's own
extraction.

RTL freeze is declared at commit d4d19c2. The runs from route-3 on are on
the frozen RTL. The top's runs from top-route-5 on also take commit eade597,
an RTL change after freeze that gives each lane its own limit adders, and
those from top-route-7 on take commit 463ba0b, which declares the scan
links between the partition copies (the equiv and rtl misses of run
top-route-5 are its reason). Run release-5 takes commit 3a33cbc, the
repair of faults U1 to U3 of the design review, whose tests fail on
release 1.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-1
     - partition
     - synthesis
     -
     -
     -
     -
     -
     - 11,287
     - 249,360
     - `synth-1 <synth-1.rst>`_
   * - synth-1
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 15,727
     - 293,986
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - partition
     - detailed placement
     - +0.002
     - 0
     -
     -
     -
     - 12,938
     -
     - `place-1 <place-1.rst>`_
   * - place-1
     - top
     - detailed placement
     - -0.088
     - -0.425
     -
     -
     -
     - 17,088
     -
     - `place-1 <place-1.rst>`_
   * - place-2
     - partition
     - detailed placement
     - -0.007
     - -0.007
     -
     -
     -
     - 12,832
     -
     - `place-2 <place-2.rst>`_
   * - place-2
     - top
     - detailed placement
     - -0.042
     - -0.152
     -
     -
     -
     - 17,178
     -
     - `place-2 <place-2.rst>`_
   * - place-3
     - partition
     - detailed placement
     - -0.007
     - -0.007
     -
     -
     -
     -
     -
     - `place-3 <place-3.rst>`_
   * - place-3
     - top
     - detailed placement
     - -0.052
     - -0.126
     -
     -
     -
     - 15,965 synthesized
     -
     - `place-3 <place-3.rst>`_
   * - route-1
     - partition
     - sign-off
     - -0.655
     - -1.653
     - +0.029
     - 0
     - 4
     - 18,873 placed
     - 389,782
     - `route-1 <route-1.rst>`_
   * - top-cts-1
     - top
     - global route (repair stopped)
     - -3.033
     - -236.7
     - -0.055
     - 2,426
     -
     -
     -
     - `top-cts-1 <top-cts-1.rst>`_
   * - route-2
     - partition
     - sign-off
     - -0.249
     - -1.906
     - -0.032
     - 0
     - 0
     - 18,839 placed
     - 388,454
     - `route-2 <route-2.rst>`_
   * - eco-1
     - partition
     - repair after detailed routing
     - -0.039
     - -0.065
     - +0.052
     - 0
     - 0
     -
     -
     - `eco-1 <eco-1.rst>`_
   * - route-3
     - partition
     - repair after detailed routing (five runs)
     - -0.284
     - -1.347
     - +0.027
     - 0
     - 0
     -
     -
     - `route-3 <route-3.rst>`_
   * - route-4
     - partition
     - sign-off, SIGNOFF PASS
     - +0.186
     - 0
     - +0.052
     - 0
     - 0
     - 20,303 placed
     - 409,447
     - `route-4 <route-4.rst>`_
   * - route-5
     - partition
     - sign-off, one slew miss
     - +0.519
     - 0
     - +0.043
     - 0
     - 0
     -
     - 410,270
     - `route-5 <route-5.rst>`_
   * - route-6
     - partition
     - sign-off, SIGNOFF PASS
     - +0.531
     - 0
     - +0.043
     - 0
     - 0
     - 20,171 placed
     - 410,483
     - `route-6 <route-6.rst>`_
   * - top-route-1
     - top
     - detailed route (stopped in the antenna rounds)
     - -0.016 (global route)
     - 0
     - +0.051
     - 0
     - 36
     -
     -
     - `top-route-1 <top-route-1.rst>`_
   * - top-route-2
     - top
     - GDS, sign-off checks stopped part-way
     - -1.719
     - -26.88
     - +0.049
     - 0
     - 0
     -
     -
     - `top-route-2 <top-route-2.rst>`_
   * - top-route-3
     - top
     - global route (four attempts stopped)
     - +0.301 (global route)
     -
     - +0.010
     - 0
     -
     -
     -
     - `top-route-3 <top-route-3.rst>`_
   * - top-route-4
     - top
     - sign-off (stopped during DRC)
     - -1.570
     - -40.06
     - met
     - 0
     - not finished
     - 16,632 synthesized
     -
     - `top-route-4 <top-route-4.rst>`_
   * - top-route-5
     - top
     - sign-off
     - +0.352
     - 0
     - +0.053
     - 0
     - 4,814 (5 rules)
     - 20,255 synthesized
     - 617,950
     - `top-route-5 <top-route-5.rst>`_
   * - top-route-6
     - top
     - repair round's detailed route (stopped)
     - -1.251 (routed, before repair)
     - -41.82
     - +0.049
     - 0
     - not run
     - 20,255 synthesized
     -
     - `top-route-6 <top-route-6.rst>`_
   * - top-route-7
     - top
     - sign-off (stopped after its first checks)
     - +0.224
     - 0
     - +0.025
     - 0
     - not run
     - 20,253 synthesized
     -
     - `top-route-7 <top-route-7.rst>`_
   * - top-route-8
     - top
     - sign-off
     - +0.308
     - 0
     - +0.084
     - 0
     - 0
     - 20,249 synthesized
     - 614,873
     - `top-route-8 <top-route-8.rst>`_
   * - route-7
     - partition
     - sign-off
     - +0.457
     - 0
     - +0.043
     - 0
     - 0
     - 11,258 synthesized
     - 411,526
     - `route-7 <route-7.rst>`_
   * - ir-feed-1
     - both
     - IR checks at the feed points, on route-6 and top-route-8
     -
     -
     -
     -
     -
     -
     -
     - `ir-feed-1 <ir-feed-1.rst>`_
   * - spread-1
     - top
     - fix stage again from top-route-8's repair round
     - +0.110
     - 0
     - +0.060
     - 0
     - 0 markers
     - 20,249 synthesized
     -
     - `spread-1 <spread-1.rst>`_
   * - model-1
     - partition
     - views again from route-6
     -
     -
     -
     -
     -
     -
     -
     - `model-1 <model-1.rst>`_
   * - model-2
     - partition
     - views again from the release partition, checked on the release top before its ECO
     -
     -
     -
     -
     -
     -
     -
     - `model-2 <model-2.rst>`_
   * - merge-1
     - both
     - GDS streams again from route-6 and top-route-8
     -
     -
     -
     -
     -
     -
     -
     - `merge-1 <merge-1.rst>`_
   * - top-route-9
     - top
     - sign-off
     - +0.234
     - 0
     - +0.085
     - 0
     - 0
     - 20,253 synthesized
     - 628,512
     - `top-route-9 <top-route-9.rst>`_
   * - spread-2
     - top
     - detailed route from a release build's tree stage
     - -0.767
     - -18.543
     - +0.035
     - 0
     - 0
     - 20,253 synthesized
     -
     - `spread-2 <spread-2.rst>`_
   * - release-1
     - partition
     - sign-off at the release bars, clean build
     - +0.457
     - 0
     - +0.043
     - 0
     - 0
     - 11,258 synthesized
     - 411,526
     - `release-1 <release-1.rst>`_
   * - pspread-1
     - partition
     - final, from the release build's route stage
     - +0.401
     - 0
     - +0.026
     -
     - 0
     - 11,258 synthesized
     - 411,709
     - `pspread-1 <pspread-1.rst>`_
   * - spread-3
     - top
     - global route from the release build's tree stage
     - +0.056
     - 0
     - +0.044
     - 0
     -
     - 20,253 synthesized
     -
     - `spread-3 <spread-3.rst>`_
   * - flat-ref-1
     - both
     - flat timing again on the release build's final databases
     -
     -
     - +0.012 (flat, func/fast)
     -
     -
     -
     -
     - `flat-ref-1 <flat-ref-1.rst>`_
   * - antenna-2
     - partition
     - views, from the release build's tree stage, with the release top streamed again
     - +0.532
     - 0
     - +0.043
     -
     - 0 markers
     - 11,258 synthesized
     - 411,199
     - `antenna-2 <antenna-2.rst>`_
   * - release-2
     - both
     - sign-off at the release bars, clean build, release 1.0
     - +0.499 / +0.296
     - 0
     - +0.047 / +0.058
     - 0
     - 0
     - 11,258 / 20,249 synthesized
     - 411,709 / 626,590
     - `release-2 <release-2.rst>`_
   * - window-1
     - top
     - probes on release-2's databases: the copies' clock window read flat
     -
     -
     -
     -
     -
     -
     -
     - `window-1 <window-1.rst>`_
   * - release-3
     - both
     - sign-off at the release bars, incremental build, release 1.1
     - +0.532 / +0.350
     - 0
     - +0.043 / +0.078
     - 0
     - 0
     - 11,258 / 20,249 synthesized
     - 411,199 / 625,540
     - `release-3 <release-3.rst>`_
   * - model-3
     - partition
     - views again with a capacitance range on each input, checked on release-3's top
     -
     -
     -
     -
     -
     -
     -
     - `model-3 <model-3.rst>`_
   * - release-4
     - both
     - sign-off at the release bars, top laid out again on the ranged views, release 1.2
     - +0.532 / +0.314
     - 0
     - +0.043 / +0.076
     - 0
     - 0
     - 11,258 / 20,249 synthesized
     - 411,200 / 625,650
     - `release-4 <release-4.rst>`_
   * - release-5
     - both
     - repair of faults U1 to U3 laid out anew; sign-off at the release bars, both levels, release 1.3
     - +0.397 / +0.070
     - 0
     - +0.085 / +0.078
     - 0
     - 0
     - 11,372 / 20,188 synthesized
     - 414,521 / 626,610
     - `release-5 <release-5.rst>`_
   * - release-6
     - both
     - memory clock branches and repeated slew round at the partition, top laid out on it with the new clock trim stage; sign-off at the release bars, both levels, release 1.4
     - +0.465 / +0.231
     - 0
     - +0.053 / +0.076
     - 0
     - 0
     - 11,372 / 20,188 synthesized
     - 415,414 / 627,410
     - `release-6 <release-6.rst>`_
