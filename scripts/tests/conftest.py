def pytest_configure(config):
    config.addinivalue_line('markers', 'slow: needs a Verilator build or power sessions of the whole netlist')
