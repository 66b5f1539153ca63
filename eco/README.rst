.. ----------------------------------------------------------------------
.. README.rst  scripts and patches of the earlier ECOs
.. ----------------------------------------------------------------------

=====================
ECOs of past releases
=====================

The layouts of release 1.6 are built from the RTL and need no ECO. The
scripts and patches of the two ECOs of earlier releases are kept here as
they stood at the commits that ran them. The build and CI read none of
these copies. Each ECO runs at its own commit, which ``make`` unpacks
from the history, as the table below gives.

==================  ==============================  =======  =======================
Folder              ECO                             Commit   Run by
==================  ==============================  =======  =======================
``release_1_1/``    functional change on release    f8c081b  ``make release-1.1``
                    1.0's routed database
``release_1_3/``    metal-only change from release  8f60c9e  ``make release-1.3``
                    1.2's spare cells
==================  ==============================  =======  =======================

The synthesis script and make include of the release 1.3 ECO name the
synthesis tool, so their copies stand in ``tools/eco_1_3/``. At commit
8f60c9e they are ``tools/eco_synth.tcl`` and ``tools/eco.mk``.
