package bench_probe_pkg;

  typedef struct {
    int        memory;
    bit        port_b;
    bit        write;
    bit [7:0]  address;
    bit [31:0] data;      // the word written, or the word the read returns
    longint    time_ps;
  } access_t;

  string   memory_name [$];
  access_t accesses [$];

  function automatic int register_memory(string name);
    memory_name.push_back(name);
    return memory_name.size() - 1;
  endfunction

  function automatic void record(int memory, bit port_b, bit write, bit [7:0] address, bit [31:0] data, longint time_ps);
    access_t access;
    access.memory = memory;
    access.port_b = port_b;
    access.write = write;
    access.address = address;
    access.data = data;
    access.time_ps = time_ps;
    accesses.push_back(access);
  endfunction

endpackage
