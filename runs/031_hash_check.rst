.. ---------------------------------------------------------------------------
.. 031_hash_check.rst
.. Run 031: the recorded DEF hashes against rebuilt layouts
.. ---------------------------------------------------------------------------

==========================================================
Run 031: recorded DEF hashes against rebuilt layouts
==========================================================

Run 030's record gave release 1.4.1's top ``8_fill`` DEF a sha256 whose
first 20 hex digits were right and whose rest was not. The record now
gives the value that ``sha256sum`` prints for that file in run 030's build
folder, which is also the line that the layout tool wrote into the fill
stage's log:

.. code-block:: text

   2f27b76fba106778802cf0e591088a8bffb4f65ca16638847be2a64373224599  build/yacuiba_ofe/8_fill.def
   wrote build/yacuiba_ofe/8_fill.def sha256=2f27b76fba106778802cf0e591088a8bffb4f65ca16638847be2a64373224599

Every other full sha256 in the repository was then compared with a file
built from the commit that the record names, in fresh clones with build
folders of their own, at ``THREADS=6`` unless said otherwise:

================  ================================  ============  ====================================================
Value             Layout                            Built from    Result
================  ================================  ============  ====================================================
``f41aee3e...``   tile ``8_fill`` DEF               ``871fbeb``   equal; also in run 030's build and the 1.2 base
``2df271cb...``   release 1.2 top                   ``56c43dd``   equal: ``flow/base.sh`` from ``2b8335a`` passed
``2358e4ea...``   top of run 029's first start      ``871fbeb``   equal
``9907e4a3...``   release 1.4 top                   ``8e37aa6``   equal
``e8638b0c...``   ``make release-top`` (run 028)    ``2b8335a``   equal
``8ea66056...``   release 1.3 top (run 027)         ``6cead24``   equal, at 6 and at 4 threads
``ea8367c7...``   run 026's top                     ``6cead24``   not reproduced: both builds gave ``8ea66056...``
================  ================================  ============  ====================================================

Run 026's value comes from the metal-only stage when its first detailed
route still ended at 120 s of wall time, so that its result went with the
machine's load (run 027); on a quiet machine the same code gives run 027's
layout. That value is therefore not checked against a file; it is the same
in every commit that records it. The sha256 in the fixture
``tests/fixtures/bad_view_unscaled.lib`` is a planted mismatch with its
SPEF file and was left as it is. The short commit ids of the documents
name commits of this repository, and the tool versions in
``tools/README.rst`` are those that the tools print.

No build input changed, so no layout or sign-off run was made for this
record.
