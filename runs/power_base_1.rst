power_base_1: power of release 1.3's base beside release 1.2
============================================================

``make glitch-power GLITCH_COPIES="1 2 3"`` measured the base's layouts, whose GDS equal those of the
release run ``release_6`` (commit 8c44f1a), with the same bench run, windows and corner as run
``power_release_2`` did for release 1.2. The first two tries stopped in the project's power session on
the unused spares: their open outputs read as no net in the timer, and their clock pins carry no
clock. The session now classes a flip-flop whose clock pin carries no clock as a spare, counted for its
leakage alone, and the totals below come from the sessions' reports of the third try. The register
breakdown of that try did not run: it ended on the spares before the fix for the change count. The
fixed session and breakdown then passed whole on the ECO's top with the same partition (run
``eco_change_1``).

Each copy and the top's own logic (mW, typical corner):

============ ================== ================== ================== ==================
             whole, no delays   whole, delays      steady, no delays  steady, delays
             1.2 / base         1.2 / base         1.2 / base         1.2 / base
============ ================== ================== ================== ==================
copy 0       20.918 / 20.929    29.423 / 29.435    21.632 / 21.643    30.861 / 30.874
copy 1       21.097 / 21.109    29.752 / 29.762    21.887 / 21.899    31.319 / 31.329
copy 2       21.179 / 21.190    29.811 / 29.823    22.026 / 22.038    31.462 / 31.476
copy 3       21.180 / 21.192    29.710 / 29.722    22.049 / 22.061    31.366 / 31.379
top's own    9.886 / 9.889      10.296 / 10.300    11.367 / 11.370    11.848 / 11.852
block        94.26 / 94.31      128.99 / 129.04    98.96 / 99.01      136.86 / 136.91
============ ================== ================== ================== ==================

Release 1.2's targets still hold on the steady window with delays. The worst copy (copy 2) draws
31.476 mW against release 1.1's 35.382 mW, 11.0% less (target 10%), and the block 136.91 mW against
162.13 mW, 15.6% less (target 8%). Every copy draws 10 to 14 uW more than in release 1.2 and the top
4 uW more. The spares and their ties leak 0.18 uW a copy, so almost all of it is the switching of the
nets that the router moved around the spares. Sign-off's ``power_mw`` tells the same: 24.480 against
24.469 mW for the partition and 108.948 against 108.902 mW for the top (run ``release_6``).
