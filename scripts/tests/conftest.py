def pytest_configure(config):
    config.addinivalue_line('markers', 'slow: needs a Verilator build of the whole netlist')
