{
  "files": ["eco/array/spa_host_perf_patch.v"]
}
