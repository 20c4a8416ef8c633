source tests/cases/checks/crossings.sdc
