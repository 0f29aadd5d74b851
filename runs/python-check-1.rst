python-check-1: the package check without Pillow
================================================

A clean build stopped at the IR maps on a machine without Pillow, because
nothing named or installed the Python packages that the scripts import. They
are now pinned in ``requirements.txt``, ``make python-packages`` installs them,
and ``make signoff`` begins with ``scripts/check_python.py``.

The check was run once in a virtual environment that has numpy and pytest but
not Pillow (``PATH=<venv>/bin:$PATH make signoff`` with an empty build
folder). It stopped before any stage ran, and the build folder was not
created::

    check_python: numpy 2.4.6
    check_python: <venv>/bin/python3 can't import PIL: the package Pillow 13.0.0 is missing
    check_python: pytest 9.2.0
    check_python: install Pillow with 'make python-packages' (pip install -r requirements.txt)
    make: *** [signoff.mk:187: signoff] Error 1

With the project's Python, the same check prints ``all 3 packages found``.
