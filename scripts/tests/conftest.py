def pytest_configure(config):
    config.addinivalue_line('markers', 'slow: needs a Verilator build, power sessions of the whole netlist or hashes of the whole layout')
