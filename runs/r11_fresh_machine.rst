.. ----------------------------------------------------------------------------
.. r11_fresh_machine.rst    Sign-off faults on a fresh Python environment
.. ----------------------------------------------------------------------------

===========================
Run 11: Fresh Python Setup
===========================

1. Cause
========

On a machine where the landing checks had never run, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` failed in the top's faults check alone:

.. code-block:: text

   error flat_drop_tap_removed: the command fails without the fault: .../python3: No module named pytest

The fault runs ``python3 -m pytest`` on the flat drop tests. ``.ci/run``
installed pytest with pip before the landing checks, and ``make signoff``
installed nothing, so the sign-off run depended on an earlier landing-check
run on the same machine.

2. Fix
======

``requirements.txt`` pins the three packages that the project's Python
imports (pytest 9.0.3, NumPy 2.4.6 and KLayout 0.30.12). Every other import
in ``model/``, ``scripts/``, ``tests/``, ``flow/`` and ``tools/`` is from the
standard library. ``make setup`` looks up on ``PATH`` every program that the
targets, the flow and the sign-off faults run, fails naming each missing
one, and then installs the packages with pip. ``make signoff`` and
``.ci/run`` start with it.

3. Runs
=======

Both runs used the build of release 1.0 (commit ``5266a89``) and a virtual
environment made with ``python3 -m venv`` from Python 3.11.7, without the
machine's site packages, with its ``bin`` first on ``PATH`` and four
threads. In each, ``python3 -m pytest --version`` first failed with ``No
module named pytest``. The command was ``signoff run signoff/itacare.toml
--only faults``.

The first environment was left as made and gave the filed error:

.. code-block:: text

   ERROR faults       8 of 9 items passed, 388 s
           error flat_drop_tap_removed: the command fails without the fault:
           /tmp/freshvenv_before/bin/python3: No module named pytest

In the second, ``make setup`` installed the three pinned packages from the
package index, and the same check passed:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 425 s

The results of both runs are compared in the table below.

.. table::

   ======================  ==================  ==============================
   Environment             pytest              Faults check of the top
   ======================  ==================  ==============================
   fresh, no setup         missing             ERROR, 8 of 9 items passed
   fresh, ``make setup``   9.0.3               PASS, 9 of 9 items passed
   ======================  ==================  ==============================

In the second environment ``make model-test`` also passed (147 tests, and
the BIST unit test's eight listed misses as expected failures), so the
model, the script tests and the Verilator runs find their packages there.

With a ``PATH`` that held only ``/usr/bin`` and ``/bin``, ``make setup``
named the seven missing programs (the four implementation tools,
``signoff``, ``openroad`` and ``yosys``) and failed before installing
anything.

4. Release
==========

The layouts are unchanged and were not rebuilt. Release 1.0.1 is the design
of commit ``5266a89`` with this fix of ``make signoff`` (commit
``822a8ac``).

5. Not checked
==============

The whole ``make signoff`` was not run again in a fresh environment, only
the top's faults check and the model and script tests. The landing checks,
``make views``, ``make views-check`` and the kit's DRC and LVS were not run
there. ``requirements.txt`` pins the three packages but not those that
they pull in (Pygments came in at 2.21.0 against 2.20.0 on the machine).
The flow's own Python steps run on ``/usr/bin/python3``, the interpreter
that the flow's settings name by default, and not on the one first on
``PATH``.
