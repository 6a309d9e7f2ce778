===========
ECO scripts
===========

Rev B's change is made by the ``revb_*`` files, with the procedures of
``eco_procs.tcl``. The Makefile includes ``revb.mk`` and ``revb_layout.mk``
(``make revb-rtl`` and ``make revb-layout``).

The ``reva_*`` files are the graft of the chunk-grant fix (design review,
finding 24) into release 1.0's routed Rev A, which built Rev A in releases
1.1 and 1.2. They are kept for reference and are outside the build and CI.
Each runs in a checkout of commit 4e6bb71 (release 1.2), where the Makefile
includes ``reva_grant.mk``. The scripts carry a header line that says so,
and the patch, which takes no header of this kind, is listed here.

=====================  ======================================================
File                   Use at commit 4e6bb71
=====================  ======================================================
``reva_grant.patch``   release 1.0's RTL to ``rtl/`` (the chunk grant only to
                       lines that offer a chunk), which the Makefile applies
                       in reverse to a copy of ``rtl/`` to rebuild release
                       1.0's RTL
``reva_grant.mk``      make rules of the cone comparison, the graft, the
                       final database and GDS, and their bad cases
``reva_cone.py``       fan-in cones of the grant registers in both netlists,
                       and the cells and nets of the graft
``reva_graft.tcl``     the graft on the base layout's routed database
``reva_overflow.tcl``  global-route overflow of a final database, routed
                       afresh
=====================  ======================================================
