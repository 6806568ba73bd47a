Release 1.4's checksum
======================

Release 1.4's final DEF had no recorded checksum, since its stage checked only the DEF of release 1.3 that it starts from. Before the head took release 1.4's patches into its RTL, testbench, cases and model, release 1.4 was built at its own commit 2e21490 in a clone of its own, with an empty build folder and ``THREADS=4``, by ``make eco``:

.. code-block:: text

   5e0d7061750aa018992ce07f0fa2f459  build/final/blff.def
   5c7bb206f41e30b0761287c0262a6d5b  build/eco/final/blff.def

The first line is release 1.3's checksum, which the stage checked before the change. The second is release 1.4's final DEF, the same as in release run 36 (a fresh clone of 2e21490 on another build folder). It is kept in ``eco/release_1_4.md5``, and ``make release-1.4`` checks both from the head. The build took about two minutes.
