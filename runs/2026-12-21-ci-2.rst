Clean-checkout CI run on the flow of the LVT layout
===================================================

``.ci/run`` ran from a fresh clone of commit 7f16ec1 with an empty home
folder, as CI does. It passed in 2404 s with 11 passed and 0 failed. Its
log lay in the build cache of the machine that ran it, which was replaced
before the log was copied into this record, so no excerpt is given here;
the two figures above are those noted when the run ended.

The commits after 7f16ec1 up to the next CI run change documents, run
records, ``signoff/pending`` and the standby power script, which CI does
not run.
