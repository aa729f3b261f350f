package obs_test_pkg;

  typedef longint table_t[$];

  // every integer of a text file, which must hold whole rows of the given width
  function automatic table_t read_table(input string path, input int columns);
    table_t values;
    longint value;
    int file, code;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    forever begin
      code = $fscanf(file, "%d", value);
      if (code == 1)
        values.push_back(value);
      else if (code == -1 || $feof(file))
        break;
      else
        $fatal(1, "%s: unreadable value after %0d values", path, values.size());
    end
    $fclose(file);
    if (values.size() == 0 || values.size() % columns != 0)
      $fatal(1, "%s: %0d values, not whole rows of %0d", path, values.size(), columns);
    return values;
  endfunction

endpackage
