.. =============================================================================
   README.rst
   Release 1.2's lane and chip ECO, kept unbuilt
   =============================================================================

===============
Release 1.2 ECO
===============

Release 1.2 is a metal ECO of release 1.1's lane and chip, which adds the
lane's bit hold. Revision 2.0 has that change in its RTL and builds both
levels from synthesis, so no target of the Makefile or of CI reads these
files. They are kept as release 1.2 ran them, equal byte for byte to the
files of commit 0454544 (tag ``release-1.2``).

The files run only at that commit, where they sit at the paths below.

==================================  ==========================================
Here                                Path at commit 0454544
==================================  ==========================================
``lane_rtl.patch``                  ``eco/lane_rtl.patch``
``bench.patch``                     ``eco/bench.patch``
``flow/eco.mk``                     ``flow/eco.mk``
``flow/lane_eco/``                  ``flow/lane_eco/``
``flow/chip_eco/``                  ``flow/chip_eco/``
``designs/lane_eco.json``           ``designs/lane_eco.json``
``designs/chip_eco.json``           ``designs/chip_eco.json``
``signoff/lane_eco.toml``           ``signoff/lane_eco.toml``
``signoff/chip_eco.toml``           ``signoff/chip_eco.toml``
==================================  ==========================================

The README of the repository gives the command that rebuilds release 1.2 at
that commit.
