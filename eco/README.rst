Changes after the release
=========================

Each change after the release is a patch NAME.patch in this folder, made with
``git diff`` from the released commit, holding the RTL, testbench and
configuration changes of one ECO. ``make eco-copy ECO=NAME`` applies it to a
copy of the committed files in build/eco/NAME, where the change is built and
signed off as the integration notes describe under Later changes. The folder
holds no patch yet.
