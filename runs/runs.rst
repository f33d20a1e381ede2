===============================================================================
fcf runs
===============================================================================

Each run below decided something, and its record is in this folder. Timing is
at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from the flow's own
reports unless the record says otherwise. Overflow is the number of
overflowing gcells in the global route or its estimate. A dash means that the
run stopped before the figure exists.

===  ======================  ========  ========  ======  ========  ======  ======  ==========
Run  Stage reached           WNS (ns)  TNS (ns)  Hold    Overflow  DRC     Cells   Area (mm2)
===  ======================  ========  ========  ======  ========  ======  ======  ==========
r01  global placement        -0.48     -3.25     -       -         -       85,403  0.465
r02  floorplan               +0.26     0         -       -         -       43,928  0.300
r03  detailed placement      +0.300    0         +0.067  1,422     -       43,928  0.368
r04  clock tree              +0.168    0         +0.051  -         -       43,928  -
r05  global route            -0.097    -0.097    +0.050  18        -       43,928  -
r06  detailed route, capped  -0.359    -1.453    +0.002  18        55,484  43,928  -
r07  sign-off on r06         -0.563    -5.544    +0.037  18        55,484  43,928  0.389
r08  detailed route, capped  -0.194    -0.223    +0.039  0         50,517  43,928  -
r09  placement, freeze core  -         -         -       98,642    -       43,928  0.372
r10  detailed route, capped  -0.434    -1.261    +0.012  0         2,553   43,928  -
r11  sign-off                -0.829    -1.671    +0.051  0         185     43,907  0.386
r12  ECO and sign-off        -0.039    -0.039    +0.046  0         174     43,907  0.387
r13  ECO and sign-off        -0.024    -0.024    +0.032  0         174     43,907  0.387
r14  detailed route stopped  +0.108    0         +0.037  0         670     43,907  -
r15  ECO and sign-off        -0.525    -0.708    +0.058  0         78      43,907  0.391
r16  second ECO, sign-off    +0.035    0         +0.058  0         24      43,907  0.391
r17  make signoff            +0.086    0         +0.058  0         14      43,907  0.391
r18  third ECO, sign-off     +0.013    0         +0.058  0         9       43,907  0.391
r19  ECO trial, stopped      -         -         -       -         126     43,907  -
r20  ECO trial, sign-off     +0.084    0         +0.058  0         0       43,907  0.392
r21  make signoff, 3 ECOs    +0.088    0         +0.058  0         0       43,907  0.392
r22  placement trial, GRT    +0.050    0         +0.060  0         -       43,907  -
r23  make signoff, 3 ECOs    +0.269    0         +0.054  0         0       43,907  0.392
r24  freeze outline, est.    -         -         -       22,122    -       43,907  -
r25  freeze outline, est.    -         -         -       26,853    -       43,907  -
r26  ECO antenna trials      +0.087    0         +0.058  0         0       43,907  -
r27  band-power placement    -         -         -       3,963     -       50,529  -
r28  ECO antenna trials      +0.267    0         +0.050  0         0       43,907  -
r29  make signoff, rounds    +0.267    0         +0.050  0         0       43,907  0.393
r30  band-power trials, CTS  +0.115    0         +0.051  177       -       50,529  -
r31  band-power GRT trials   +0.076    0         +0.059  0         -       50,529  -
r32  make signoff, base      +0.267    0         +0.050  0         0       43,907  0.393
r33  band-power trials       -0.007    -0.007    +0.043  0         499     50,529  -
r34  make signoff, base      +0.267    0         +0.050  0         0       43,907  0.393
r35  band-power trials       +0.068    0         +0.017  0         456     50,529  -
r36  band-power ECO trials   +0.091    0         -0.026  0         488     50,529  0.457
r37  band-power ECO guides   -2.613    -45.84    -0.384  -         164     50,529  -
r38  band-power ECO passes   +0.126    0         +0.084  -         3       50,529  0.455
r39  band-power third pass   +0.110    0         -0.077  -         0       50,529  0.457
r40  band-power feed paths   +0.155    0         +0.087  -         0       50,529  0.457
r41  base ECO, reset exits   -0.218    -0.218    +0.055  -         172     -       -
r42  band-power density box  +0.213    0         +0.053  373       -       -       -
r43  band-power reserve      -         -         -       286       -       -       -
r44  base sign-off, guides   +0.076    0         +0.069  -         1       43,847  0.396
r45  base fourth, fifth ECO  +0.104    0         +0.036  -         0       43,847  0.396
r46  band-power first pass   -         -         -       -         436     -       -
r47  band-power reset ECO    +0.134    0         -0.026  -         185     50,529  -
===  ======================  ========  ========  ======  ========  ======  ======  ==========

Cells are synthesized standard cells. Area is the synthesized cell area, for
r03 the placed cell area with scan flip-flops, taps and placement buffers,
and for r07, r11 to r13, r15 to r18, r20, r21, r23, r29, r32 and r34 sign-off's cell area. DRC counts the router's violations, for r11 to r13, r15 to r18, r20, r21, r23, r26, r28, r29, r32 and r34 as
sign-off's fresh run of the router's checker finds them, for the trial r19
at the end of the trial pass's first router run. r08's,
r10's and r14's timing is after global route, because their detailed routes
were stopped. r09, r24, r25 and r27 give the congestion estimate, not a global route,
for r24 and r25 the best run of each, and r22 is timed after global route.
r30's figures are those of its chosen trial h, timed after the clock tree, with the global route's overflow after layer assignment, and r31's those of its trial b after global route, r33's those of its trial c (density 0.58), timed after global route, with the router's markers after detailed route. r35's are those of its trial p85 (density limit of 85% in the south inner channel above u_bank2), timed after global route, with the router's markers after detailed route. r37's are those of the rehearsal's first ECO pass at commit 01c6ccc, from sign-off's slack check (a probe), with the router's markers at the pass's end. r38's are those of the rehearsal's second ECO pass (settings of commit 8fa89b9), from a whole sign-off run on it (a probe, not a layout to sign off), with the markers of sign-off's router check and sign-off's cell area. r39's are those of the rehearsal's third ECO pass and antenna rounds at commit 8b33852, from a whole sign-off run on it (SIGNOFF FAIL), with the markers of sign-off's router check and sign-off's cell area. r41's are those of the base's first ECO pass on the layout of the mended RTL with the detour guards and the guide inheritance (commit 5f09b20), from sign-off's extraction of its result as the second pass read it, with the markers of the pass's fresh check of the whole die. r44's are its sign-off's (SIGNOFF FAIL), with the markers of sign-off's router check, sign-off's synthesized cells and its cell area. r46's DRC is its router's markers after iteration 21, when it was stopped. r47's are the flow's report of its first ECO pass's result (after the netlist ECO), with that pass's router markers; its second pass was stopped before it ended. r45's are the sign-off's of its fifth ECO pass's result (SIGNOFF OPEN in the run with --record, only the die area goal open), with the markers of sign-off's router check, sign-off's synthesized cells and its cell area. r43's are those of its try b (r41's clock tree database routed globally with a reserve of 30% on met1 and 25% on met2), with the overflow of the stage's first global route after layer assignment. r42's are those of its second try (a second density box east of the first, to x 1,320 um), timed after the clock tree, with the overflow of the stage's first global route after layer assignment. r40's are those of the rehearsal's second ECO pass at commit 377c8ee and third pass at 62bd773, from a whole sign-off run on it (SIGNOFF FAIL on one open net), with the markers of sign-off's router check and sign-off's cell area. r36's are those of its trial c3 (a third ECO pass and one antenna round on p85's second pass), from sign-off, with the markers of sign-off's router check and sign-off's cell area; it is not a layout to sign off. r34's row is its base, from sign-off (the band-power revision was in its second ECO pass when the record was written: sign-off's extraction of the first pass's result gave -0.081 ns, -0.529 ns and hold -0.029 ns, with 408 markers). r26's figures are those of its second trial's sign-off, r28's of its third. r07's
and r11 to r13's, r15 to r18's, r20's, r21's, r23's, r26's, r28's, r29's, r32's and r34's timing is the sign-off tool's; the others are the flow's.
