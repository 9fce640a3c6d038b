1.2 GHz grade baseline
======================

Before any flow change for the 1.2 GHz grade, release 1.1's final
databases were timed at 833.3 ps. They are the build of commit ``cdb87fc``
(run record *Release 1.1 build*), read as sign-off exported them: each
level's ``layout/final.v`` and ``parasitics/SS.spef`` under
``build/signoff``. The constraints are the grade's SDC of mode ``func``
for each level, which set the period and read the 1.125 GHz files. The
slice was timed alone, the top alone with the slice's Liberty view at SS
(``build/pqd_slice/pqd_slice_ss.lib``, as sign-off times it), and the
hierarchy flat with eight copies of the slice.

``scripts/grade_paths.tcl`` lists every setup endpoint at SS below a slack
threshold and classes it by launching and capturing unit. A unit is the
instance's hierarchical prefix (``u_lane_queue_0``,
``g_full.g_lane[18].u_lane``, ``u_config_decoder``). Registers at the top
of a level go by stage: ``T1`` for ``t1_*``, ``north strip`` for the T3
and credit registers, ``slice`` for the slice's own stage registers (in
the flat run the copy's name, such as ``u_slice_2``). Ports take the hold
reports' class names from their shared ``port_class`` (``stream inputs``,
``credit inputs``, ``scan shift``), and every port of the slice alone is
``slice boundary``, as in the hold buffer count. For each path the script
gives the logic depth (cells after the launching register), the cell delay
with clock-to-output, the part of it in buffers and inverters, the wire
delay (arrival at a cell input less that at its driver) and the clock
term, which is the capture clock less the launch clock after reconvergence
pessimism and setup uncertainty. Slack is then the period plus the clock
term, less the setup time and the data path.

The script reproduces sign-off's own runs of the grade on the same build
(``r11_pqd_slice`` and ``r11_pqd_top``): 10 slice endpoints for 94.1 ps
and a worst of -15.7 ps, and 35 top endpoints for 380.9 ps and a worst of
-23.7 ps. The flat session of ``scripts/flat_timing.tcl`` (commit
``20871e1``) reads every driver annotated at both levels and the same
worst slack.

Results
-------

=================  =========  ===========  ==============
timing             endpoints  worst slack  total negative
=================  =========  ===========  ==============
slice alone        10         -15.7 ps     -94.1 ps
top alone          35         -23.7 ps     -380.9 ps
flat               115        -23.7 ps     -1,132.9 ps
flat, FF           0          186.5 ps     0
=================  =========  ===========  ==============

The flat count is the top's 35 and each copy's 10. No path that crosses a
slice boundary fails: the flat run's worst setup from the top's registers
to a slice is 339.7 ps and from a slice to the top's registers 305.4 ps.
Flat hold is 3.9 ps at SS and 3.2 ps at FF. Classes by unit:

======  =============  =====================================  =====  ========  =====  =======  =====  ========
timing  launch         capture                                count  worst     depth  buffers  wire   clock
======  =============  =====================================  =====  ========  =====  =======  =====  ========
slice   slice          ``g_full.g_lane[18].u_lane``           2      -15.7 ps  13.5   18.8%    13.7%  -54.7 ps
slice   slice          ``g_full.g_lane[22].u_lane``           2      -11.0 ps  13.5   18.7%    13.7%  -44.9 ps
slice   slice          ``g_full.g_lane[21].u_lane``           2      -9.3 ps   13.5   19.1%    13.0%  -58.4 ps
slice   slice          ``g_full.g_lane[17].u_lane``           2      -8.5 ps   13.5   18.9%    13.8%  -54.0 ps
slice   slice          ``g_full.g_lane[20].u_lane``           2      -7.7 ps   13.5   18.8%    13.4%  -47.6 ps
top     T1             ``u_lane_queue_0``                     16     -23.7 ps  17.0   31.4%    6.7%   -89.3 ps
top     T1             ``u_config_decoder``                   6      -19.1 ps  22.3   11.9%    0.8%   -45.9 ps
top     T1             ``u_lane_queue_7``                     13     -3.9 ps   16.0   30.1%    6.1%   -95.0 ps
flat    T1             ``u_lane_queue_*``                     29     -23.7 ps  16.6   30.9%    6.4%   -91.8 ps
flat    T1             ``u_config_decoder``                   6      -19.1 ps  22.3   11.9%    0.8%   -45.9 ps
flat    ``u_slice_*``  ``u_slice_*/g_full.g_lane[*].u_lane``  80     -15.7 ps  13.5   18.9%    13.5%  -51.9 ps
======  =============  =====================================  =====  ========  =====  =======  =====  ========

Depth is the mean over the class, buffers and wire are shares of the
summed data path delay, and clock is the mean clock term. The flat rows
fold the slice, queue and lane indices. Unfolded, the flat run lists each
slice class once per copy with the slice alone's figures.

Worst paths
-----------

The lines below are from sign-off's reports of runs ``r11_pqd_slice``
and ``r11_pqd_top``, in ns, with the clock trees left out. The slice's
worst path starts at the S3 scale register (``s3_payload_q[4]``, an
exponent bit of the group scale), which reaches all 32 lanes through a
three-stage tree, and ends at bit 7 of the S4 significand product of
lane 18. The tree takes 146 ps, and one of its nets
75 ps of wire. In the lane, the scale's normal test (an OR4 of scale bits
6 to 3, 111 ps without its input wire) leads into the 4x4 multiply,
eleven cells in all.

.. code-block:: text

                       0.0611    0.0064    0.2441 ^ s3_payload_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    5.1010    0.0741    0.0981    0.3422 ^ s3_payload_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       32   40.4817    0.0856    0.0519    0.5166 v place1818/Y (BUFx5_ASAP7_75t_L)
       10    8.1359    0.0861    0.1858    0.7023 v g_full.g_lane[18].u_lane/_300_/Y (OR4x1_ASAP7_75t_L)
        1    0.8644    0.0164    0.0335    1.0253 v g_full.g_lane[18].u_lane/_555_/Y (OR3x1_ASAP7_75t_L)
                       0.0164    0.0001    1.0255 v g_full.g_lane[18].u_lane/product_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          -0.0157   slack (VIOLATED)

The top's worst path starts at lane 0's TKEEP in T1 and passes the
configuration decoder's record check into the push of lane queue 0, at
the west end of the spine, and ends at the enable of an entry's clock
gate. Two RVT repeaters (``wire2734`` and ``wire2733``, ``BUFx12f``) carry
the push along the spine for 92 ps. The gate's clock arrives 117 ps before
T1's, because the gate sits ahead of its leaf buffers, and the
reconvergence pessimism returns 53 ps of it.

.. code-block:: text

                       0.0511    0.0004    0.5550 ^ t1_keep[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.9974    0.0371    0.0762    0.6311 v t1_keep[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    3.8887    0.0286    0.0305    0.9827 ^ u_config_decoder/_543_/Y (BUFx2_ASAP7_75t_L)
        1   16.8872    0.0319    0.0602    1.0751 ^ u_lane_queue_0/wire2733/Y (BUFx12f_ASAP7_75t_R)
                       0.1159    0.0060    1.2644 ^ u_lane_queue_0/g_entry[3].u_clock_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
                       0.0268    0.0026    1.2710 ^ u_lane_queue_0/g_entry[3].u_clock_gate.u_icg/CLK (ICGx4_ASAP7_75t_L)
                                 0.0530    1.2990   clock reconvergence pessimism
                                -0.0583    1.2407   library setup time
                                          -0.0237   slack (VIOLATED)

What the table says
-------------------

Every miss is a register-to-register path inside one level, and the flat
run adds no class to the levels' own, so the grade can be closed inside
each level, and no path across the slice boundary asks for a change of the
port budgets. No failing path touches a bank, so none of these figures
rests on the bank's typical view.

No class is dominated by wire, which is at most 14% of any failing path.
The slice's misses and the top's decoder misses are long logic cones of 13
to 23 cells, and in the decoder the wire is below 1%. Their cells are LVT
already, and neither level holds an SLVT cell (22,953 LVT and 775 RVT cells
in the slice, 15,554 LVT and 4,716 RVT in the top, by ``make figures`` of
the release 1.1 build) against the specification's 32%. The worst slice
miss is 2.3% of its cell delay (15.7 of 675.4 ps) and the worst decoder
miss 2.4% (19.1 of 792.2 ps), so a faster threshold voltage on these cones
is the first step. A change of the RTL (the scale's normal test taken into
S3, or the scale register copied per group of lanes) would be needed only
if the swap fell short.

The queue enables are not a plain logic cone. Only the queues at the ends
of the row fail (0 at the west end, 7 at the east), queue 1 passes by
1.8 ps and queue 6 by 24.2 ps, and buffers and inverters carry 31% of the
delay. The gate's early clock costs 64 ps once the pessimism is returned,
against about 30 ps for the slice's lanes, and the clock term of about
-90 ps holds that and the 25 ps of uncertainty. A faster threshold voltage
on the cone and on the two RVT repeaters comes first here too. If it falls
short, the push of the end queues needs placement (its decode nearer the
row's ends) or a clock gate that is clocked later. A register stage on the
push would spend one of the two spare cycles that the plan holds for the
top's broadcast to the far slices, so it comes last.

Within 25 ps of the target the slice has 24 endpoints (19 in lanes 1 to
23, 5 from the record port into ``u_issue`` at 24.5 ps with 26% wire) and
the top 76 (53 queue enables of queues 0, 1, 6 and 7, 23 in the decoder),
in ``grade_1200_baseline/within_25ps.txt``. A repair that closes only the
failing endpoints leaves these classes next.

Not run
-------

``grade_paths.tcl`` reads setup at SS only. Hold at the grade was read
only in the flat sessions, and mode ``shift``, whose clock does not change
with the grade, and the typical corner were not timed. The clock figures
(skew, insertion, port register spread) were not taken at the grade,
since the flat script takes them at the 1.125 GHz grade alone. Neither a
flow change nor a threshold voltage swap was tried, and sign-off was not
run again.

Runs
----

Each session ran from the repository's root with four threads. The
outputs are in ``/var/cache/ruston-pqd/g1200/grade_r11`` and
``/var/cache/ruston-pqd/g1200/flat_r11``, and the excerpts in
``grade_1200_baseline/``.

.. code-block:: text

   G=/var/cache/ruston-pqd/g1200/grade_r11 F=/var/cache/ruston-pqd/g1200/flat_r11
   export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 BANK_LIB=build/kit/fakeram_256x64.lib
   export SLICE_NETLIST=build/signoff/pqd_slice/layout/final.v TOP_NETLIST=build/signoff/pqd_top/layout/final.v
   export SLICE_SPEF=build/signoff/pqd_slice/parasitics/SS.spef TOP_SPEF=build/signoff/pqd_top/parasitics/SS.spef
   export SLICE_SDC=constraints/pqd_slice.func-1200.sdc TOP_SDC=constraints/pqd_top.func-1200.sdc
   export SLICE_LIB=build/pqd_slice/pqd_slice_ss.lib
   LEVEL=slice OUT=$G/slice.txt sta -no_init -no_splash -threads 4 -exit scripts/grade_paths.tcl
   LEVEL=top OUT=$G/top.txt sta -no_init -no_splash -threads 4 -exit scripts/grade_paths.tcl
   LEVEL=flat OUT=$G/flat.txt sta -no_init -no_splash -threads 4 -exit scripts/grade_paths.tcl
   SLACK_MAX_PS=25 LEVEL=slice OUT=$G/slice_25.txt sta ... scripts/grade_paths.tcl     (and top)
   MODE=func GRADE=-1200 CORNER=slow SESSION_DIR=$F IDEAL_CLOCKS=0 ALLOW_MISSING_PARASITICS=0 \
     SLICE_SPEF=.../SS.spef TOP_SPEF=.../SS.spef sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
   (the same with CORNER=fast and the FF parasitics)

With a SPEF that does not exist, the script stops with exit status 1:

.. code-block:: text

   FAIL  SLICE_SPEF: no file at 'build/signoff/pqd_slice/parasitics/missing.spef'

With the top's SPEF given for the slice, it stops at the first read:

.. code-block:: text

   FAIL  115833 entries of build/signoff/pqd_top/parasitics/SS.spef name nothing in the netlist, first: Warning 1650: ...
