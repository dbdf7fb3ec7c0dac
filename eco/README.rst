ECO patches
===========

An RTL or test change of a timing ECO is a patch here (``NAME.patch``, made
with ``git diff`` from the project's root), which ``make eco`` applies to a copy
of the sources before each round's proof. The 910 MHz revision needs none.
